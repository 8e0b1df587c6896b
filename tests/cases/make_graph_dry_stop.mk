# Bad input of the make graph check: every prerequisite has a rule, but the goal's recipe runs a make of a goal
# that no rule makes, so make -n stops

BUILD ?= build/make_graph_case

.PHONY: signoff

signoff: README.rst
	$(MAKE) --no-print-directory -f tests/cases/make_graph_dry_stop.mk $(BUILD)/never_made.odb
