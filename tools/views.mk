# Hand-off views, one session a corner

BUILD ?= build
PYTHON ?= python3
PYTHON_EXE ?= python3
FLOW_RESULTS ?= $(CURDIR)/$(BUILD)/flow/results/asap7/tlp_order/base
PLATFORM_COPY ?= $(BUILD)/platform
PIN_ORDER ?= $(BUILD)/handoff/tlp_order_pins.tsv
HANDOFF ?= $(BUILD)/handoff
VIEWS_WORK ?= $(BUILD)/handoff_work
HANDOFF_COMMITTED ?= handoff

# The layout that the views come from, named from the project root where it lies inside it
VIEW_ODB = $(abspath $(FLOW_RESULTS))/6_final.odb
VIEW_LAYOUT = $(patsubst $(CURDIR)/%,%,$(VIEW_ODB))

# Pin the tools' threads, since the view sessions share the machine with other runs
VIEWS_LAYPNR = laypnr -threads 4 -exit -no_init
VIEWS_OPENROAD = openroad -no_splash -no_init -threads 4 -exit

VIEW_CORNERS = SS TT FF
CHECK_CORNERS = SS FF
VIEW_MODES = func shift
VIEW_LIB_DIR = $(abspath $(PLATFORM_COPY))/lib/NLDM
view_libs = $(foreach vt,LVT RVT SLVT,$(VIEW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(VIEW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(VIEW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(VIEW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(VIEW_LIB_DIR)/fakeregfile_64x64.lib $(VIEW_LIB_DIR)/fakeregfile_32x46.lib
VIEW_LEF_DIR = $(abspath $(PLATFORM_COPY))/lef
VIEW_TECH_LEF = $(VIEW_LEF_DIR)/asap7_tech_1x_201209.lef
VIEW_LEFS = $(VIEW_TECH_LEF) $(foreach vt,L R SL,$(VIEW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(VIEW_LEF_DIR)/fakeregfile_64x64.lef $(VIEW_LEF_DIR)/fakeregfile_32x46.lef

# Parasitics and the routed layout as the open tools read them
VIEW_SPEF = $(HANDOFF)/tlp_order.spef
VIEW_DB = $(VIEWS_WORK)/tlp_order.odb

# The text views that are committed, and the build products whose checksums are
COMMITTED_VIEWS = tlp_order.lef 'tlp_order_*.lib' 'tlp_order_*.sdc' tlp_order_pins.tsv tlp_order_spares.tsv tlp_order.sha256

# The spare cells, listed from the final DEF that sign-off reads
SPARE_DEF ?= $(BUILD)/flow/tlp_order_final.def
RECORDED_VIEWS = tlp_order.gds tlp_order.spef tlp_order.v

# One session: the corner, the step, its environment, a suffix for its log and the tool
view_session = @VIEW_STEP=$(2) VIEW_CORNER=$(1) $(3) $(5) flow/write_views.tcl > $(VIEWS_WORK)/$(1)_$(2)$(4).log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/$(1)_$(2)$(4).log; exit 1; }; grep "^write_views" $(VIEWS_WORK)/$(1)_$(2)$(4).log

# Time a mode as sign-off does, to find the reference registers of its port budgets and the slack of every port
define reference_mode
	$(call view_session,$(1),reference,VIEW_LIBS="$(call view_libs,$(1))" VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) \
		VIEW_SDC=flow/constraints/$(2).sdc VIEW_ARRIVALS=$(VIEWS_WORK)/arrivals_$(2)_$(1).tsv \
		VIEW_SLACKS=$(VIEWS_WORK)/signoff_$(2)_$(1).tsv,_$(2),$(VIEWS_OPENROAD))
	$(PYTHON) scripts/write_handoff_sdc.py --sdc flow/constraints/$(2).sdc --corner $(1) \
		--arrivals $(VIEWS_WORK)/arrivals_$(2)_$(1).tsv --out $(HANDOFF)/tlp_order_$(2)_$(1).sdc

endef

# Write the constraints of both modes, then the corner's model
# The model's constraints keep the derates, so that its setup and hold arcs carry the block's own variation as
# sign-off times it. They have no set_driving_cell, since a driver on a clock port would enter every arc.
define view_corner
	$(foreach mode,$(VIEW_MODES),$(call reference_mode,$(1),$(mode)))
	$(PYTHON) scripts/write_handoff_sdc.py --sdc flow/constraints/func.sdc --corner $(1) --clocks-only --no-driving-cell \
		--out $(VIEWS_WORK)/model_$(1).sdc
	$(call view_session,$(1),model,VIEW_LIBS="$(call view_libs,$(1))" VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF) \
		VIEW_SDC=$(VIEWS_WORK)/model_$(1).sdc VIEW_DIR=$(HANDOFF) VIEW_LAYOUT=$(VIEW_LAYOUT) \
		VIEW_ABSTRACT=$(if $(filter SS,$(1)),1,0),,$(VIEWS_LAYPNR))

endef

# Time the model in a top level with the hand-off constraints, whose derates the chip top applies
define check_corner
	$(call view_session,$(1),top,VIEW_LEFS="$(VIEW_TECH_LEF) $(HANDOFF)/tlp_order.lef" VIEW_LIBS="$(call view_libs,$(1))" \
		VIEW_MODEL=$(HANDOFF)/tlp_order_$(1).lib VIEW_WRAPPER=$(VIEWS_WORK)/wrapper.v \
		VIEW_SDC=$(HANDOFF)/tlp_order_func_$(1).sdc VIEW_SLACKS=$(VIEWS_WORK)/model_timed_$(1).tsv,,$(VIEWS_OPENROAD))

endef

# Time the hand-off netlist, SPEF and one mode's SDC, read from the hand-off folder alone
define standalone_session
	$(call view_session,$(1),standalone,VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(call view_libs,$(1))" \
		VIEW_NETLIST=$(HANDOFF)/tlp_order.v VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(HANDOFF)/tlp_order_$(2)_$(1).sdc \
		VIEW_SLACKS=$(VIEWS_WORK)/standalone_$(2)_$(1).tsv,_$(2),$(VIEWS_OPENROAD))

endef

.PHONY: views check-views views-commit

# Clear the hand-off folder first, keeping only the pin order that placement writes there, so that no view
# of an earlier layout is handed over.
views: $(VIEW_ODB) $(FLOW_RESULTS)/6_final.gds $(PIN_ORDER) $(SPARE_DEF)
	rm -rf $(VIEWS_WORK)
	mkdir -p $(HANDOFF) $(VIEWS_WORK)
	find $(HANDOFF) -maxdepth 1 -type f ! -name tlp_order_pins.tsv -delete
# Copy the GDS with its time stamps set to zero, so that the same layout always gives the same file
	$(PYTHON) scripts/handoff_files.py gds --gds $(FLOW_RESULTS)/6_final.gds --out $(HANDOFF)/tlp_order.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(HANDOFF)/tlp_order.gds \
		--layer-map $(PLATFORM_COPY)/KLayout/asap7.lyt > $(VIEWS_WORK)/gds_layers.log 2>&1; \
		status=$$?; grep "^check_gds_layers:\|ERROR" $(VIEWS_WORK)/gds_layers.log; exit $$status
	$(call view_session,all,layout,VIEW_ODB=$(VIEW_ODB) VIEW_DEF=$(VIEWS_WORK)/tlp_order.def,,$(VIEWS_LAYPNR))
	$(call view_session,all,extract,VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(VIEWS_WORK)/tlp_order.def \
		VIEW_RC=$(PLATFORM_COPY)/setRC.tcl VIEW_RCX=$(PLATFORM_COPY)/rcx_patterns.rules VIEW_SPEF=$(VIEW_SPEF) \
		VIEW_DB=$(VIEW_DB),,$(VIEWS_OPENROAD))
	$(foreach corner,$(VIEW_CORNERS),$(call view_corner,$(corner)))
	test $(abspath $(PIN_ORDER)) = $(abspath $(HANDOFF)/tlp_order_pins.tsv) || cp $(PIN_ORDER) $(HANDOFF)/tlp_order_pins.tsv
	cp scripts/make_stack.py $(HANDOFF)/make_stack.py
	openroad -python -exit scripts/spare_cells.py --def $(SPARE_DEF) --config flow/config.mk \
		--list $(HANDOFF)/tlp_order_spares.tsv > $(VIEWS_WORK)/spares.log 2>&1; \
		status=$$?; grep "^spare_cells:\|ERROR" $(VIEWS_WORK)/spares.log; exit $$status
	$(PYTHON) scripts/compare_views.py pins --lef $(HANDOFF)/tlp_order.lef --pin-order $(HANDOFF)/tlp_order_pins.tsv
	$(PYTHON) scripts/handoff_files.py record --layout $(VIEW_ODB) --out $(HANDOFF)/tlp_order.sha256 \
		$(foreach name,$(RECORDED_VIEWS),--file $(name) $(HANDOFF)/$(name))

# Model slacks against sign-off's at the slow and fast corners, then the stand-alone constraints against sign-off
check-views: views
	$(PYTHON) scripts/compare_views.py select --liberty $(HANDOFF)/tlp_order_SS.lib \
		--pin-order $(HANDOFF)/tlp_order_pins.tsv --out $(VIEWS_WORK)/ports.tsv
	$(PYTHON) scripts/compare_views.py wrapper --netlist $(HANDOFF)/tlp_order.v --out $(VIEWS_WORK)/wrapper.v
	$(foreach corner,$(CHECK_CORNERS),$(call check_corner,$(corner)))
	$(PYTHON) scripts/compare_views.py timing --ports $(VIEWS_WORK)/ports.tsv --table $(VIEWS_WORK)/comparison.rst \
		$(foreach corner,$(CHECK_CORNERS),--corner $(corner) $(VIEWS_WORK)/signoff_func_$(corner).tsv \
		$(VIEWS_WORK)/model_timed_$(corner).tsv)
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(VIEW_MODES),$(call standalone_session,$(corner),$(mode))))
	$(PYTHON) scripts/compare_views.py standalone \
		$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(VIEW_MODES),--case $(mode)_$(corner) \
		$(VIEWS_WORK)/signoff_$(mode)_$(corner).tsv $(VIEWS_WORK)/standalone_$(mode)_$(corner).tsv))
	$(PYTHON) scripts/handoff_files.py verify --record $(HANDOFF)/tlp_order.sha256 --folder $(HANDOFF)

# Copy the text views of the last make views into the committed folder, with their record of checksums
# Run it on the release's own build; sign-off then holds the committed views equal to the ones it rebuilds.
views-commit:
	$(PYTHON) scripts/handoff_files.py verify --record $(HANDOFF)/tlp_order.sha256 --folder $(HANDOFF)
	$(PYTHON) scripts/handoff_files.py commit --source $(HANDOFF) --target $(HANDOFF_COMMITTED) $(COMMITTED_VIEWS)
