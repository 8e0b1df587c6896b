# Bad input of the make graph check: a stage writes a file that another target reads, with no rule for the file
# The check has to name build/make_graph_case/placed.def.

BUILD ?= build/make_graph_case

.PHONY: place check-placed

place:
	mkdir -p $(BUILD)
	cp README.rst $(BUILD)/placed.def

check-placed: place $(BUILD)/placed.def
	test -s $(BUILD)/placed.def
