# Good input of the make graph check: the file that a stage writes has a rule that waits for the stage

BUILD ?= build/make_graph_case

.PHONY: place check-placed

place:
	mkdir -p $(BUILD)
	cp README.rst $(BUILD)/placed.def

$(BUILD)/placed.def: place ;

check-placed: $(BUILD)/placed.def
	test -s $(BUILD)/placed.def
