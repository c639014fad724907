# Lubango-BTB implementation flow

include tools/tools.mk

BUILD_DIR ?= build/sram64
RELEASE_DIR ?= build/release
MACRO_LIB_DIR ?= build/macros
RTL ?= rtl/btb_pkg.sv $(filter-out rtl/btb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/btb_func.sdc
SHIFT_SDC := constraints/btb_shift.sdc
STAGE := scripts/stage.sh
FLOW := flow/btb
FLOW_COMMON := $(FLOW)/config.tcl $(FLOW)/common.tcl
# the memory plan's shape list, the one source of the shapes that the build reads
MACRO_SHAPES := $(shell sed -n 's/^set macro_shapes {\(.*\)}$$/\1/p' $(FLOW)/config.tcl)
MACRO_LIBS := $(foreach shape,$(MACRO_SHAPES),$(MACRO_LIB_DIR)/$(shape).lib)

export FLOW_HOME RELEASE_DIR MACRO_LIB_DIR BUILD_DIR FUNC_SDC SHIFT_SDC PNR_THREADS

.PHONY: check-floorplan-final groute-layers outline-plan pin-table
.PHONY: gds-only views-only clocks-only paths-only equivalence-only release-2.0-tree release-2.1-tree release-2.2-tree signoff-2.1 signoff-2.2 mutants-compare
.PHONY: all ci release synth check-macros equivalence equivalence-place floorplan macros pins taps pdn spares place picture \
        check-floorplan cts route eco finish gds views check-clocks signoff selftest xcheck equivalence-route check-scan scan-shift check-tools views-commit check-l0 paths paths-place check-vt check-vt-final signoff-release signoff-1.1 signoff-2.0 clean

all: place picture check-floorplan

# continuous integration, the project's test command
ci:
	bash scripts/ci.sh

# memory release and the macros' run-time Liberty
release:
	@$(STAGE) release $(BUILD_DIR) --in "scripts/release_setup.sh scripts/macro_liberty.py" \
	  --set "$(FLOW_HOME) $(RELEASE_DIR) $(MACRO_LIB_DIR) $(MACRO_SHAPES)" --out "$(MACRO_LIBS) $(RELEASE_DIR)/shapes.txt" -- \
	  sh -c 'scripts/release_setup.sh $(RELEASE_DIR) && python3 scripts/macro_liberty.py $(RELEASE_DIR)/lib $(MACRO_LIB_DIR) $(MACRO_SHAPES)'

# synthesis, stopped by a macro outside the release
synth: release
	@$(STAGE) synth $(BUILD_DIR) --in "$(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(MACRO_LIBS) \
	  $(RELEASE_DIR)/shapes.txt scripts/check_macros.py scripts/synth_summary.py" \
	  --set "$(RTL) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_THREADS)" \
	  --out "$(BUILD_DIR)/synth.v $(BUILD_DIR)/synth_area.rpt" -- \
	  sh -c 'python3 scripts/check_macros.py --rtl $(RELEASE_DIR) $(RTL) && $(synth_env) $(synth_cmd) && \
	    python3 scripts/synth_summary.py $(BUILD_DIR)/synth.log $(BUILD_DIR)/synth_area.rpt $(BUILD_DIR)/synth_excerpt.log && \
	    python3 scripts/check_macros.py $(BUILD_DIR)/synth.v $(RELEASE_DIR)'
	@cat $(BUILD_DIR)/synth_area.rpt

check-macros:
	python3 scripts/check_macros.py $(BUILD_DIR)/synth.v $(RELEASE_DIR)

# equivalence of the netlist with the RTL
equivalence: synth
	@$(STAGE) equivalence $(BUILD_DIR) --in "$(RTL) $(BUILD_DIR)/synth.v $(MACRO_LIBS) tools/tools.mk tools/equivalence.sh" \
	  --set "$(SYNTH_LIBS)" --out "$(BUILD_DIR)/equivalence/report.json" -- \
	  sh -c '$(equivalence_cmd) synth'
	@tail -n 1 $(BUILD_DIR)/equivalence.log

# equivalence of the placed netlist, scan chains held still
equivalence-place: place
	@$(STAGE) equivalence_place $(BUILD_DIR) --in "$(RTL) $(BUILD_DIR)/place.odb $(MACRO_LIBS) tools/tools.mk tools/equivalence.sh" \
	  --set "$(SYNTH_LIBS)" --out "$(BUILD_DIR)/equivalence_place/report.json" -- \
	  sh -c '$(equivalence_cmd) placed'
	@tail -n 1 $(BUILD_DIR)/equivalence_place.log

# equivalence of the routed netlist, after downsizing
equivalence-route: downsize
	@$(MAKE) --no-print-directory equivalence-only

# equivalence of the routed netlist as it stands
equivalence-only:
	@$(STAGE) equivalence_route $(BUILD_DIR) --in "$(RTL) $(BUILD_DIR)/downsize.odb $(MACRO_LIBS) tools/tools.mk tools/equivalence.sh" \
	  --set "$(SYNTH_LIBS)" --out "$(BUILD_DIR)/equivalence_route/report.json" -- \
	  sh -c '$(equivalence_cmd) routed'
	@tail -n 1 $(BUILD_DIR)/equivalence_route.log

# place and route stages, each from the last one's database
floorplan: synth
	@$(STAGE) floorplan $(BUILD_DIR) --in "$(BUILD_DIR)/synth.v $(FLOW)/floorplan.tcl $(FLOW)/scan.tcl \
	  $(FLOW_COMMON) $(FUNC_SDC) $(MACRO_LIBS) $(RELEASE_DIR)/shapes.txt" --set "$(PNR_THREADS)" \
	  --out "$(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/floorplan.def" -- \
	  env NETLIST=$(BUILD_DIR)/synth.v $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/floorplan.tcl
	@cat $(BUILD_DIR)/floorplan.rpt

macros: floorplan
	@$(STAGE) macros $(BUILD_DIR) --in "$(BUILD_DIR)/floorplan.odb $(FLOW)/macros.tcl $(FLOW_COMMON) $(FUNC_SDC)" \
	  --set "$(PNR_THREADS)" --out "$(BUILD_DIR)/macros.odb $(BUILD_DIR)/macros.def" -- \
	  $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/macros.tcl
	@cat $(BUILD_DIR)/macros.rpt

PIN_REFERENCE := $(shell sed -n 's/^set pin_reference //p' $(FLOW)/config.tcl)
pins: macros $(PIN_REFERENCE)
	@$(STAGE) pins $(BUILD_DIR) --in "$(BUILD_DIR)/macros.odb $(PIN_REFERENCE) $(FLOW)/pins.tcl $(FLOW_COMMON) $(FUNC_SDC)" \
	  --set "$(PNR_THREADS)" --out "$(BUILD_DIR)/pins.odb $(BUILD_DIR)/pins.def" -- \
	  $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/pins.tcl

taps: pins
	@$(STAGE) taps $(BUILD_DIR) --in "$(BUILD_DIR)/pins.odb $(FLOW)/taps.tcl $(FLOW_COMMON) $(FUNC_SDC)" \
	  --set "$(PNR_THREADS)" --out "$(BUILD_DIR)/taps.odb $(BUILD_DIR)/taps.def" -- \
	  $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/taps.tcl

pdn: taps
	@$(STAGE) pdn $(BUILD_DIR) --in "$(BUILD_DIR)/taps.odb $(FLOW)/pdn.tcl $(FLOW_COMMON) $(FUNC_SDC)" \
	  --set "$(PNR_THREADS)" --out "$(BUILD_DIR)/pdn.odb $(BUILD_DIR)/pdn.def" -- \
	  $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/pdn.tcl

# The spare pool's check after a stage, on the dump that the stage wrote,
# against the spares stage's plan; a lost or changed spare stops the build.
POOL_CHECK_FILES := scripts/check_pool.py $(FLOW)/spare_change.tsv
pool_check = python3 scripts/check_pool.py --dump $(BUILD_DIR)/pool_$(1).tsv --plan $(BUILD_DIR)/pool_spares.tsv \
  --config $(FLOW)/config.tcl --change $(FLOW)/spare_change.tsv --report $(BUILD_DIR)/pool_$(1).rpt $(2) \
  > $(BUILD_DIR)/pool_$(1).log 2>&1 || { cat $(BUILD_DIR)/pool_$(1).log; echo "pool check: FAILED after stage $(1)" >&2; exit 1; }; \
  tail -n 1 $(BUILD_DIR)/pool_$(1).log

# spare cells, fixed before global placement
spares: pdn
	@$(STAGE) spares $(BUILD_DIR) --in "$(BUILD_DIR)/pdn.odb $(FLOW)/spares.tcl $(FLOW)/pool.tcl $(FLOW)/scan.tcl $(FLOW_COMMON) \
	  $(FUNC_SDC)" --set "$(PNR_THREADS)" --out "$(BUILD_DIR)/spares.odb $(BUILD_DIR)/spares.def $(BUILD_DIR)/pool_spares.tsv" -- \
	  $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/spares.tcl
	@cat $(BUILD_DIR)/spares.rpt
	@$(call pool_check,spares,--unstitched)

place: spares
	@$(STAGE) place $(BUILD_DIR) --in "$(BUILD_DIR)/spares.odb $(FLOW)/place.tcl $(FLOW)/scan.tcl $(FLOW)/pool.tcl $(FLOW_COMMON) \
	  $(FUNC_SDC) $(PLACE_REPAIR_HOOK) $(PLACE_REPORT_HOOK)" --set "$(PNR_THREADS)" \
	  --out "$(BUILD_DIR)/place.odb $(BUILD_DIR)/place.def $(BUILD_DIR)/place_timing.rpt $(BUILD_DIR)/pool_place.tsv" -- \
	  env PLACE_REPAIR_HOOK=$(PLACE_REPAIR_HOOK) PLACE_REPORT_HOOK=$(PLACE_REPORT_HOOK) $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/place.tcl
	@cat $(BUILD_DIR)/place_summary.rpt
	@$(call pool_check,place)

# clock trees, then repair at both modes
cts: place
	@$(STAGE) cts $(BUILD_DIR) --in "$(BUILD_DIR)/place.odb $(FLOW)/cts.tcl $(FLOW)/scan.tcl $(FLOW)/pool.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) \
	  $(CTS_TREE_HOOK)" --set "$(PNR_THREADS)" --out "$(BUILD_DIR)/pool_cts.tsv $(BUILD_DIR)/cts.odb $(BUILD_DIR)/cts.def $(BUILD_DIR)/cts_summary.rpt" -- \
	  env CTS_TREE_HOOK=$(CTS_TREE_HOOK) $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/cts.tcl
	@cat $(BUILD_DIR)/cts_summary.rpt
	@$(call pool_check,cts)

# global and detailed routing, antennas, fillers
route: cts
	@$(STAGE) route $(BUILD_DIR) --in "$(BUILD_DIR)/cts.odb $(FLOW)/route.tcl $(FLOW)/pool.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) \
	  $(ROUTE_CHECK_HOOK)" --set "$(PNR_THREADS)" --out "$(BUILD_DIR)/pool_route.tsv $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.def $(BUILD_DIR)/route_summary.rpt" -- \
	  env ROUTE_CHECK_HOOK=$(ROUTE_CHECK_HOOK) $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/route.tcl
	@cat $(BUILD_DIR)/groute_summary.rpt $(BUILD_DIR)/route_wiring.rpt $(BUILD_DIR)/route_summary.rpt
	@$(call pool_check,route)

# repair of the routed design, on its own extraction
eco: route
	@$(STAGE) eco $(BUILD_DIR) --in "$(BUILD_DIR)/route.odb $(FLOW)/eco.tcl $(FLOW)/pool.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) \
	  $(ROUTE_CHECK_HOOK) $(ECO_SETUP_HOOK)" --set "$(PNR_THREADS)" \
	  --out "$(BUILD_DIR)/pool_eco.tsv $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.def $(BUILD_DIR)/eco_summary.rpt $(BUILD_DIR)/eco_wiring.rpt $(BUILD_DIR)/eco_drc_check.rpt" -- \
	  env ROUTE_CHECK_HOOK=$(ROUTE_CHECK_HOOK) ECO_SETUP_HOOK=$(ECO_SETUP_HOOK) $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/eco.tcl
	@cat $(BUILD_DIR)/eco_summary.rpt
	@$(call pool_check,eco)

# downsizing where slack allows, timing held at SS and FF in both modes
.PHONY: downsize
downsize: eco
	@$(STAGE) downsize $(BUILD_DIR) --in "$(BUILD_DIR)/eco.odb $(FLOW)/downsize.tcl $(FLOW)/pool.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) \
	  $(ROUTE_CHECK_HOOK) $(ECO_SETUP_HOOK)" --set "$(PNR_THREADS)" \
	  --out "$(BUILD_DIR)/pool_downsize.tsv $(BUILD_DIR)/downsize.odb $(BUILD_DIR)/downsize.def $(BUILD_DIR)/downsize_summary.rpt $(BUILD_DIR)/downsize_wiring.rpt \
	  $(BUILD_DIR)/downsize_drc_check.rpt $(BUILD_DIR)/downsize_cells.rpt" -- \
	  env ROUTE_CHECK_HOOK=$(ROUTE_CHECK_HOOK) ECO_SETUP_HOOK=$(ECO_SETUP_HOOK) $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/downsize.tcl
	@cat $(BUILD_DIR)/downsize_summary.rpt
	@$(call pool_check,downsize)

# final DEF and netlist
finish: downsize
	@$(STAGE) finish $(BUILD_DIR) --in "$(BUILD_DIR)/downsize.odb $(FLOW)/finish.tcl $(FLOW_COMMON)" \
	  --set "$(PNR_THREADS)" --out "$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v" -- \
	  $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/finish.tcl

# GDS merged from the final DEF and the kit's cell layouts, and its picture
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(foreach shape,$(MACRO_SHAPES),$(RELEASE_DIR)/lef/$(shape).lef))
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := $(subst $(eval) ,|,$(strip $(MACRO_SHAPES)))
gds: finish
	@$(MAKE) --no-print-directory gds-only

# GDS and picture of the final DEF as it stands
gds-only:
	@$(STAGE) gds $(BUILD_DIR) --in "$(BUILD_DIR)/final.def scripts/merge_gds.py" \
	  --set "$(GDS_LEFS) $(GDS_CELLS) $(GDS_ALLOW_EMPTY)" --out "$(BUILD_DIR)/final.gds" -- \
	  $(gds_cmd) -r scripts/merge_gds.py -rd design=$(BUILD_DIR)/final.def -rd out=$(BUILD_DIR)/final.gds \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"
	@tail -n 2 $(BUILD_DIR)/gds.log
	@$(STAGE) final_picture $(BUILD_DIR) --in "$(BUILD_DIR)/final.def $(FLOW)/picture.tcl $(FLOW)/config.tcl" \
	  --out "$(BUILD_DIR)/final.png" -- \
	  sh -c 'DEF=$(BUILD_DIR)/final.def IMAGE=$(BUILD_DIR)/final.png IMAGE_WIDTH=800 $(viewer_cmd) $(FLOW)/picture.tcl'

# hand-off views, each timing view in a session of its own corner
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_SDC := $(VIEWS_DIR)/btb_views.sdc
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,btb.gds btb.lef btb.v btb.spef btb_func.sdc btb_shift.sdc btb_slow.lib btb_fast.lib)
VIEWS_TARGET ?= views
VIEWS_COMMIT_DIR := views/4.1
views: gds
	@$(MAKE) --no-print-directory views-only

# views of the final database as it stands
views-only:
	@mkdir -p $(VIEWS_DIR)
	@grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEW_SDC)
	@$(STAGE) views $(BUILD_DIR) --in "$(BUILD_DIR)/downsize.odb $(BUILD_DIR)/final.gds $(FLOW)/views.tcl $(FLOW_COMMON) \
	  $(FUNC_SDC) $(SHIFT_SDC) $(VIEW_SDC) scripts/view_header.py scripts/lef_blockage.py" --set "$(PNR_THREADS)" --out "$(VIEW_FILES)" -- \
	  sh -c 'export VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC) && \
	    for view in abstract func shift slow fast; do \
	      VIEW=$$view $(pnr_cmd) -threads $(PNR_THREADS) $(FLOW)/views.tcl || exit 1; \
	    done && \
	    python3 scripts/lef_blockage.py $(VIEWS_DIR)/btb.lef --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layers M1-M7 && \
	    python3 scripts/lef_blockage.py $(VIEWS_DIR)/btb.lef --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layers M1-M7 --check && \
	    for file in btb.lef btb_func.sdc btb_shift.sdc btb_slow.lib btb_fast.lib; do \
	      python3 scripts/view_header.py $(VIEWS_DIR)/$$file $(VIEWS_TARGET) || exit 1; \
	    done && \
	    cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/btb.gds'
	@ls $(VIEWS_DIR)

# Committed timing views, renewed from the build. Releases 4.0 and 4.1 keep
# release 3.0's abstract, which the sign-off's rebuilt check holds against
# views/3.0/btb.lef, so only the Liberty views are renewed.
views-commit: views
	mkdir -p $(VIEWS_COMMIT_DIR)
	cmp $(VIEWS_DIR)/btb.lef views/3.0/btb.lef
	cp $(VIEWS_DIR)/btb_slow.lib $(VIEWS_DIR)/btb_fast.lib $(VIEWS_COMMIT_DIR)/

# clock skew at the port registers and insertion delay, at each corner
check-clocks: views
	@$(MAKE) --no-print-directory clocks-only

clocks-only:
	@$(STAGE) clocks $(BUILD_DIR) --in "$(BUILD_DIR)/final.def $(VIEWS_DIR)/btb.spef scripts/clock_report.tcl $(FLOW)/config.tcl $(FUNC_SDC)" \
	  --out "$(BUILD_DIR)/clocks_slow.rpt $(BUILD_DIR)/clocks_fast.rpt" -- \
	  sh -c 'for corner in slow fast; do \
	    DEF=$(BUILD_DIR)/final.def SPEF=$(VIEWS_DIR)/btb.spef CORNER=$$corner REPORT=$(BUILD_DIR)/clocks_$$corner.rpt \
	    $(pnr_cmd) scripts/clock_report.tcl || exit 1; done'
	@cat $(BUILD_DIR)/clocks_slow.rpt $(BUILD_DIR)/clocks_fast.rpt

# each SRAM's clock arrival and the hold of its inputs at the first clock
# tree, on placement estimates at each corner
.PHONY: sram-clocks
sram-clocks: cts
	@for corner in fast slow; do \
	  DEF=$(BUILD_DIR)/cts.def CORNER=$$corner REPORT=$(BUILD_DIR)/sram_clocks_cts_$$corner.rpt \
	  $(pnr_cmd) -threads $(PNR_THREADS) scripts/sram_clocks.tcl > $(BUILD_DIR)/sram_clocks_cts_$$corner.log 2>&1 || \
	  { tail -n 5 $(BUILD_DIR)/sram_clocks_cts_$$corner.log; exit 1; }; done
	@cat $(BUILD_DIR)/sram_clocks_cts_fast.rpt $(BUILD_DIR)/sram_clocks_cts_slow.rpt

# setup and hold of the known-risk paths, at each corner
paths: views
	@$(MAKE) --no-print-directory paths-only

paths-only:
	@$(STAGE) paths $(BUILD_DIR) --in "$(BUILD_DIR)/final.def $(VIEWS_DIR)/btb.spef scripts/paths.tcl $(FLOW)/config.tcl $(FUNC_SDC)" \
	  --set "$(PNR_THREADS)" --out "$(BUILD_DIR)/paths_slow.rpt $(BUILD_DIR)/paths_fast.rpt" -- \
	  sh -c 'for corner in slow fast; do \
	    DEF=$(BUILD_DIR)/final.def SPEF=$(VIEWS_DIR)/btb.spef CORNER=$$corner REPORT=$(BUILD_DIR)/paths_$$corner.rpt \
	    $(pnr_cmd) -threads $(PNR_THREADS) scripts/paths.tcl || exit 1; done'
	@sed -n '/^class /,/^$$/p' $(BUILD_DIR)/paths_slow.rpt
	@cat $(BUILD_DIR)/paths_fast.rpt

# The project's own checks on the layout, then the whole sign-off of
# release 4.1
SIGNOFF_CONFIG := signoff/btb_sram64.toml
signoff: check-clocks check-scan check-vt-final xcheck check-l0 paths
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) > $(BUILD_DIR)/signoff.log 2>&1; status=$$?; \
	  tail -n 40 $(BUILD_DIR)/signoff.log; exit $$status

# the release bars on the same layout: every check, the slow faults too, nothing pending
signoff-release: signoff
	signoff run $(SIGNOFF_CONFIG) --release -D build=$(BUILD_DIR) --out build/signoff/btb_sram64_release > $(BUILD_DIR)/signoff_release.log 2>&1; \
	  status=$$?; tail -n 40 $(BUILD_DIR)/signoff_release.log; exit $$status

# Releases 1.0 and 1.1, rebuilt from the tree of release 1.1's commit in a
# folder of the build area, with a sibling lock folder that holds only what
# was locked at 1.1, and signed off by that tree's own configurations.
RELEASE11_COMMIT := 4e51ea9
RELEASE11_DIR ?= build/release11
signoff-1.1:
	rm -rf $(RELEASE11_DIR) && mkdir -p $(RELEASE11_DIR)/tree $(RELEASE11_DIR)/shared/lock/signoff
	git archive $(RELEASE11_COMMIT) | tar -x -C $(RELEASE11_DIR)/tree
	git show $(RELEASE11_COMMIT):signoff/btb.limits.toml > $(RELEASE11_DIR)/shared/lock/signoff/btb.limits.toml
	cd $(RELEASE11_DIR)/tree && signoff lock
	env -u BUILD_DIR $(MAKE) -C $(RELEASE11_DIR)/tree signoff-release > $(RELEASE11_DIR)/release.log 2>&1; status=$$?; \
	  grep -h 'SIGNOFF' $(RELEASE11_DIR)/tree/build/btb/signoff.log $(RELEASE11_DIR)/tree/build/eco11/signoff.log \
	    $(RELEASE11_DIR)/tree/build/btb/signoff_release.log $(RELEASE11_DIR)/tree/build/eco11/signoff_release.log; exit $$status

# Releases 2.0, 2.1 and 2.2, each rebuilt from the tree of its commit in a
# folder of the build area, beside a sibling lock folder that holds what was
# locked for that release, taken from the same commit: the limits, the bench
# (2.0 and 2.1) and the model. 2.0 had no pending list; 2.1's lock allowed
# any row; 2.2's bench was not locked, and its pending list was empty.
RELEASE20_COMMIT := 4981f47
RELEASE20_DIR ?= build/release20
RELEASE21_COMMIT := a5126ab
RELEASE21_DIR ?= build/release21
RELEASE22_COMMIT := 53c0097
RELEASE22_DIR ?= build/release22
RELEASE_LOCKED := signoff/btb.limits.toml signoff/btb_1g2.limits.toml tb/btb_tb.sv tb/btb_tb_pkg.sv model/btb_model.sv
RELEASE22_LOCKED := signoff/btb.limits.toml signoff/btb_1g2.limits.toml model/btb_model.sv

# extract a release's tree and its sibling lock, and check the lock
define release_tree
	rm -rf $(2) && mkdir -p $(2)/tree $(2)/shared/lock
	git archive $(1) | tar -x -C $(2)/tree
	for file in $(3); do \
	  mkdir -p $(2)/shared/lock/$$(dirname $$file) && git show $(1):$$file > $(2)/shared/lock/$$file || exit 1; \
	done
endef

release-2.0-tree:
	$(call release_tree,$(RELEASE20_COMMIT),$(RELEASE20_DIR),$(RELEASE_LOCKED))
	cd $(RELEASE20_DIR)/tree && signoff lock

release-2.1-tree:
	$(call release_tree,$(RELEASE21_COMMIT),$(RELEASE21_DIR),$(RELEASE_LOCKED))
	echo '*' > $(RELEASE21_DIR)/shared/lock/tb/pending
	cd $(RELEASE21_DIR)/tree && signoff lock

release-2.2-tree:
	$(call release_tree,$(RELEASE22_COMMIT),$(RELEASE22_DIR),$(RELEASE22_LOCKED))
	mkdir -p $(RELEASE22_DIR)/shared/lock/tb && : > $(RELEASE22_DIR)/shared/lock/tb/pending
	cd $(RELEASE22_DIR)/tree && signoff lock

# Release 3.0: its three limits files, model and bench were locked, with an
# empty pending list
RELEASE30_COMMIT := 2849fc7
RELEASE30_DIR ?= build/release30
RELEASE30_LOCKED := signoff/btb.limits.toml signoff/btb_1g2.limits.toml signoff/btb_compact.limits.toml \
  model/btb_model.sv tb/btb_tb.sv tb/btb_tb_pkg.sv

release-3.0-tree:
	$(call release_tree,$(RELEASE30_COMMIT),$(RELEASE30_DIR),$(RELEASE30_LOCKED))
	: > $(RELEASE30_DIR)/shared/lock/tb/pending
	cd $(RELEASE30_DIR)/tree && signoff lock

# release 3.0 builds in its own build/compact
.PHONY: release-3.0-tree signoff-3.0
signoff-3.0: release-3.0-tree
	env -u BUILD_DIR $(MAKE) -C $(RELEASE30_DIR)/tree signoff-release > $(RELEASE30_DIR)/release.log 2>&1; status=$$?; \
	  grep -h 'SIGNOFF' $(RELEASE30_DIR)/tree/build/compact/signoff.log $(RELEASE30_DIR)/tree/build/compact/signoff_release.log; \
	  exit $$status

# Releases 3.1 and 3.2 from the tree of release 3.2's commit: its
# signoff-release builds 3.1 in build/compact, applies the ECO in
# build/eco32 and runs both release sign-offs. At 3.2 the three limits
# files, the model and the bench were locked, and the pending list allowed
# any row.
RELEASE32_COMMIT := 98d1c57
RELEASE32_DIR ?= build/release32
RELEASE32_LOCKED := $(RELEASE30_LOCKED)

.PHONY: release-3.2-tree signoff-3.2
release-3.2-tree:
	$(call release_tree,$(RELEASE32_COMMIT),$(RELEASE32_DIR),$(RELEASE32_LOCKED))
	echo '*' > $(RELEASE32_DIR)/shared/lock/tb/pending
	cd $(RELEASE32_DIR)/tree && signoff lock

signoff-3.2: release-3.2-tree
	env -u BUILD_DIR $(MAKE) -C $(RELEASE32_DIR)/tree signoff-release > $(RELEASE32_DIR)/release.log 2>&1; status=$$?; \
	  grep -h 'SIGNOFF' $(RELEASE32_DIR)/tree/build/compact/signoff.log $(RELEASE32_DIR)/tree/build/eco32/signoff.log \
	    $(RELEASE32_DIR)/tree/build/compact/signoff_release.log $(RELEASE32_DIR)/tree/build/eco32/signoff_release.log; \
	  exit $$status

# Each tree builds in its own folder (build/btb), so this one's is not handed down.
signoff-2.0 signoff-2.1 signoff-2.2: signoff-%: release-%-tree
	env -u BUILD_DIR $(MAKE) -C $(RELEASE$(subst .,,$*)_DIR)/tree signoff-release > $(RELEASE$(subst .,,$*)_DIR)/release.log 2>&1; status=$$?; \
	  grep -h 'SIGNOFF' $(RELEASE$(subst .,,$*)_DIR)/tree/build/btb/signoff.log $(RELEASE$(subst .,,$*)_DIR)/tree/build/btb/signoff_release.log; \
	  exit $$status

# Release 3.0's outline, worked out from release 2.2's placed layout and
# global route in the tree of its commit (built through routing when
# missing): cell area by band and unit, usage by layer, the largest die on
# the site grid within the locked goal and aspect window, and the bands'
# depths at one density. The report is committed as runs/outline_plan.rpt.
OUTLINE_REFERENCE := $(RELEASE22_DIR)/tree/build/btb
outline-plan:
	[ -f $(OUTLINE_REFERENCE)/route.log ] && [ -f $(OUTLINE_REFERENCE)/place.def ] || \
	  { $(MAKE) release-2.2-tree && $(MAKE) -C $(RELEASE22_DIR)/tree BUILD_DIR=build/btb route; }
	python3 scripts/outline_plan.py --def $(OUTLINE_REFERENCE)/place.def --macros $(OUTLINE_REFERENCE)/macros.rpt \
	  --groute $(OUTLINE_REFERENCE)/route.log --release $(RELEASE22_DIR)/tree/build/release \
	  --area-goal 35204.5 --aspect 1.48 1.52 --margin 2.16 --site 0.054 0.27 --band-height 86.16 \
	  --macro-columns 167.2 --channels 5 --back-gap 0.5 --channel-min 10 --track-step 2.16 > $(BUILD_DIR)/outline_plan.rpt
	cp $(BUILD_DIR)/outline_plan.rpt runs/outline_plan.rpt
	@cat runs/outline_plan.rpt

# every signal pin's position in release 3.0's abstract beside release 2.2's,
# for the integration notes
pin-table:
	python3 scripts/pin_table.py --new views/3.0/btb.lef --old views/2.1/btb.lef --new-name 3.0 --old-name 2.2 \
	  > doc/pins_3.0.rst

# The mutant check on the default draw and two other seeds, with release
# 2.1's bench in the tree of its commit and with the head's bench, compared
# mutant by mutant. The pairing needs the same RTL on both sides, as up to
# release 3.2; release 4.0's level-2 table and register block differ from
# 2.1's, so CI no longer runs it.
MUTANT_SEEDS := default 11 12
MUTANTS_DIR ?= build/mutants
MUTANT_CORES ?= 8
mutants-compare:
	rm -rf $(MUTANTS_DIR) && mkdir -p $(MUTANTS_DIR)/tree21
	git archive $(RELEASE21_COMMIT) | tar -x -C $(MUTANTS_DIR)/tree21
	for seed in $(MUTANT_SEEDS); do \
	  seed_option=$$([ $$seed = default ] || echo "--seed $$seed"); \
	  (cd $(MUTANTS_DIR)/tree21 && signoff run signoff/btb_1g2.toml --only mutants -j $(MUTANT_CORES) $$seed_option \
	    --out ../bench21_$$seed > ../bench21_$$seed.log 2>&1) || exit 1; \
	  signoff run $(SIGNOFF_CONFIG) --only mutants -j $(MUTANT_CORES) $$seed_option \
	    --out $(MUTANTS_DIR)/bench22_$$seed > $(MUTANTS_DIR)/bench22_$$seed.log 2>&1 || exit 1; \
	done
	python3 scripts/compare_mutants.py $(foreach seed,$(MUTANT_SEEDS),--pair $(seed) \
	  $(MUTANTS_DIR)/bench21_$(seed)/mutants/mutants.csv $(MUTANTS_DIR)/bench22_$(seed)/mutants/mutants.csv) \
	  > $(MUTANTS_DIR)/compare.rpt; status=$$?; cat $(MUTANTS_DIR)/compare.rpt; exit $$status

# Release 3.0's mutant check against release 2.2's release run in the
# tree of its commit (make signoff-2.2), mutant by mutant: the RTL and the
# bench are 2.2's, so every verdict must be the same
MUTANTS_22 ?= $(RELEASE22_DIR)/tree/build/signoff/btb_1g2_release/mutants/mutants.csv
MUTANTS_30 ?= build/signoff/btb_compact_release/mutants/mutants.csv
.PHONY: mutants-compare-2.2
mutants-compare-2.2:
	python3 scripts/compare_mutants.py --equal --pair default $(MUTANTS_22) $(MUTANTS_30)

# Release 3.1's mutant check against release 3.0's release run in the
# tree of its commit (make signoff-3.0), mutant by mutant: the RTL and the
# bench are 3.0's, so every verdict must be the same
MUTANTS_30_RELEASE ?= $(RELEASE30_DIR)/tree/build/signoff/btb_compact_release/mutants/mutants.csv
MUTANTS_31 ?= build/signoff/btb_compact_release/mutants/mutants.csv
.PHONY: mutants-compare-3.0
mutants-compare-3.0:
	python3 scripts/compare_mutants.py --equal --pair default $(MUTANTS_30_RELEASE) $(MUTANTS_31)

# known-risk paths of the placed design, on placement estimates at SS
paths-place: place
	DEF=$(BUILD_DIR)/place.def PARASITICS=placement CORNER=slow REPORT=$(BUILD_DIR)/paths_place.rpt \
	  $(pnr_cmd) -threads $(PNR_THREADS) scripts/paths.tcl
	@sed -n '/^class /,/^$$/p' $(BUILD_DIR)/paths_place.rpt

# picture of the placed design
picture: place
	@$(STAGE) picture $(BUILD_DIR) --in "$(BUILD_DIR)/place.def $(FLOW)/picture.tcl $(FLOW)/config.tcl" \
	  --out "$(BUILD_DIR)/place.png" -- \
	  sh -c 'DEF=$(BUILD_DIR)/place.def IMAGE=$(BUILD_DIR)/place.png $(viewer_cmd) $(FLOW)/picture.tcl'

# picture of the placed design with each spare cluster framed
.PHONY: spares-picture
spares-picture: place
	@$(STAGE) spares_picture $(BUILD_DIR) --in "$(BUILD_DIR)/place.def $(FLOW)/picture.tcl $(FLOW)/config.tcl" \
	  --out "$(BUILD_DIR)/spares_place.png" -- \
	  sh -c 'DEF=$(BUILD_DIR)/place.def IMAGE=$(BUILD_DIR)/spares_place.png MARK_SPARES=1 $(viewer_cmd) $(FLOW)/picture.tcl'

# Floorplan and scan targets of the placed design: the die within the
# locked goal and aspect window, die and pins as release 3.0's frozen
# abstract, and every signal pin on the edge, layer and order of release
# 2.2's abstract (release 2.2 kept release 2.1's views)
DIE_GOAL := --die-goal 35204.5 --die-aspect 1.48 1.52
FLOORPLAN_REFERENCES := --reference views/3.0/btb.lef --order-reference views/2.1/btb.lef $(DIE_GOAL)
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/place.def --config $(FLOW)/config.tcl \
	  --release $(RELEASE_DIR) --floorplan $(BUILD_DIR)/floorplan.rpt $(FLOORPLAN_REFERENCES)

# the same items on the final layout, with the utilization by band at the end
check-floorplan-final: finish
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/final.def --config $(FLOW)/config.tcl \
	  --release $(RELEASE_DIR) $(FLOORPLAN_REFERENCES)

# global-route wire length by layer, from the routing stage's database
groute-layers: route
	DB=$(BUILD_DIR)/groute.odb REPORT=$(BUILD_DIR)/groute_layers.rpt $(pnr_cmd) scripts/groute_layers.tcl
	@cat $(BUILD_DIR)/groute_layers.rpt

# SLVT share of the standard cells of each stage's netlist, the final one last
VT_NETLISTS = $(addprefix $(BUILD_DIR)/,synth.v place.def cts.def route.def eco.def downsize.def final.v)
check-vt: finish
	python3 scripts/vt_mix.py $(VT_NETLISTS) --out $(BUILD_DIR)/vt_mix.rpt

# SLVT share of the final netlist alone
check-vt-final: finish
	python3 scripts/vt_mix.py $(BUILD_DIR)/final.v --out $(BUILD_DIR)/vt_mix_final.rpt

# power by unit and kind, clock gating and SRAM enables of a sign-off run
POWER_DIR ?= build/signoff/btb_sram64
.PHONY: power-breakdown cell-classes
power-breakdown: $(BUILD_DIR)/final.v
	python3 scripts/power_breakdown.py --instances $(POWER_DIR)/power/instances.tsv \
	  --activity $(POWER_DIR)/activity/activity.tcl --netlist $(BUILD_DIR)/final.v \
	  --out $(BUILD_DIR)/power_breakdown.rpt --json $(BUILD_DIR)/power_breakdown.json

# power of a stage's layout on a bench test at the typical corner, from
# the netlist written from the DEF (or STAGE_NETLIST) and the wires of SPEF,
# or placement estimates where SPEF is empty
STAGE_DEF ?= $(BUILD_DIR)/cts.def
STAGE_NETLIST ?=
SPEF ?=
TEST ?= workload
POWER_ESTIMATE_DIR ?= $(BUILD_DIR)/power_estimate
.PHONY: power-estimate
power-estimate:
	python3 scripts/power_estimate.py --def $(STAGE_DEF) $(if $(STAGE_NETLIST),--netlist $(STAGE_NETLIST)) \
	  $(if $(SPEF),--spef $(SPEF)) --test $(TEST) --out $(POWER_ESTIMATE_DIR)/$(basename $(notdir $(STAGE_DEF)))_$(TEST) \
	  --sim-cmd "$(POWER_SIM)" --pnr-cmd "$(pnr_cmd)" --threads $(POWER_THREADS)

# power of the spare pool and of the clock tree, from a sign-off run
.PHONY: pool-power
pool-power:
	python3 scripts/pool_power.py $(POWER_DIR)/power/instances.tsv

# Hand POWER_DIR to the self-test only when it is given on the command line or in
# the environment. Its default folder does not exist in CI, where the fixture is the check.
selftest_power_dir = $(if $(filter file,$(origin POWER_DIR)),,$(POWER_DIR))

# standard cells that layout added, by cause, with their power when a
# sign-off run is named
cell-classes: gds
	python3 scripts/cell_classes.py $(addprefix $(BUILD_DIR)/,synth.v place.def cts.def route.def eco.def downsize.def final.v) \
	  $(if $(wildcard $(POWER_DIR)/power/instances.tsv),--power $(POWER_DIR)/power/instances.tsv --activity $(POWER_DIR)/activity/activity.tcl) \
	  > $(BUILD_DIR)/cell_classes.rpt
	@sed -n '1,/^$$/p' $(BUILD_DIR)/cell_classes.rpt

# each check once on a bad input, which must fail
SELFTEST_DIR ?= $(BUILD_DIR)/selftest
selftest:
	env CLOCK_CMD="$(pnr_cmd)" PNR_CMD="$(pnr_cmd)" GDS_CMD="$(gds_cmd)" SCAN_SHIFT_CMD="$(scan_shift_cmd)" POWER_DIR="$(selftest_power_dir)" \
	  bash scripts/selftest.sh $(SELFTEST_DIR) $(RELEASE_DIR) $(BUILD_DIR)

# memory plan, design file, sign-off macros, views and SRAM derates on the same shapes
SHAPE_SDC := $(wildcard constraints/*.sdc)
.PHONY: check-shapes
check-shapes:
	python3 scripts/check_shapes.py --config $(FLOW)/config.tcl --design design.json --signoff $(SIGNOFF_CONFIG) \
	  --release $(RELEASE_DIR) --macro-libs $(MACRO_LIB_DIR) --sdc $(SHAPE_SDC)

# Synthesis and the macro band on a kit without the 256x128. The kit is
# copied as links with every file of that shape left out, so the release
# made from it cannot hold the shape.
SHAPES_DIR ?= build/shapes
SHAPES_KIT := $(SHAPES_DIR)/flow/platforms/asap7
SHAPE_LEFT_OUT := fakeram_256x128
.PHONY: shapes-run shapes-check
shapes-run:
	rm -rf $(SHAPES_DIR) && mkdir -p $(SHAPES_KIT)
	cp -rs $(abspath $(PLATFORM_DIR))/. $(SHAPES_KIT)/
	find $(SHAPES_KIT) -name '*$(SHAPE_LEFT_OUT)*' -print -delete
	$(MAKE) --no-print-directory macros FLOW_HOME=$(abspath $(SHAPES_DIR)/flow) BUILD_DIR=$(SHAPES_DIR)/sram64 \
	  RELEASE_DIR=$(SHAPES_DIR)/release MACRO_LIB_DIR=$(SHAPES_DIR)/macros
	@$(MAKE) --no-print-directory shapes-check

# no file of the left-out shape in the kit copy or the release, and no log or report that names it
SHAPES_LOGS := $(addprefix $(SHAPES_DIR)/sram64/,release.log synth.log floorplan.log macros.log macros.rpt)
shapes-check:
	@for file in $(SHAPES_LOGS) $(SHAPES_DIR)/release/shapes.txt; do \
	  [ -s $$file ] || { echo "shapes-check: FAIL $$file is missing or empty" >&2; exit 1; }; \
	done
	@files=$$(find -L $(SHAPES_KIT) $(SHAPES_DIR)/release $(SHAPES_DIR)/macros -name '*$(SHAPE_LEFT_OUT)*') || \
	  { echo "shapes-check: FAIL cannot search the kit copy and the release" >&2; exit 1; }; \
	  [ -z "$$files" ] || { echo "shapes-check: FAIL files of $(SHAPE_LEFT_OUT): $$files" >&2; exit 1; }
	@named=$$(grep -l '$(SHAPE_LEFT_OUT)' $(SHAPES_LOGS) $(SHAPES_DIR)/release/shapes.txt); \
	  [ -z "$$named" ] || { echo "shapes-check: FAIL $(SHAPE_LEFT_OUT) named in $$named" >&2; exit 1; }
	@echo "shapes-check: release of $$(wc -l < $(SHAPES_DIR)/release/shapes.txt) shapes in $(SHAPES_DIR)/release, none of them $(SHAPE_LEFT_OUT)"
	@echo "shapes-check: $(SHAPE_LEFT_OUT) named in none of $(notdir $(SHAPES_LOGS))"
	@echo "shapes-check: the band placed $$(grep -c ' fakeram' $(SHAPES_DIR)/sram64/macros.rpt) macros of $$(awk '/ fakeram/ {print $$2}' $(SHAPES_DIR)/sram64/macros.rpt | sort -u | tr '\n' ' ')"

# scan shift through every chain of the routed netlist
check-scan: gds
	@$(MAKE) --no-print-directory scan-shift

# scan shift of the netlist as it stands, without rebuilding it
# Releases 2.0 to 3.0 balance the chains alike: chains 0 to 6 hold 2,487
# to 2,489 flops and invert, chain 7 (reg_clk, 140 flops) does not. From
# release 3.1 the 78 spare flops join the clk chains, which then hold
# 2,500 flops (chains 0 to 5, an even count of inverting QN stages, so not
# inverting) and 2,499 (chain 6, inverting). Release 4.0 drops half of
# each level-2 bank's write-data register: on its first routed layout
# chains 0 to 5 hold 2,466 flops and chain 6 holds 2,460, and none inverts.
SCAN_PARITY := nnnnnnnn
scan-shift:
	$(scan_shift_cmd) $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_shift --parity $(SCAN_PARITY)

# four-state reset run: no control output unknown after reset
xcheck:
	$(xcheck_cmd)

# unit testbench of the level-0 table: probe, write and search in one cycle
check-l0:
	$(l0_unit_cmd)

# level-2 bank 2 engine enable with state[0] stuck at 0, proved equal to the
# RTL; the failing case drops the count term and must end in a counterexample
PROOF_DIR ?= $(BUILD_DIR)/proof
.PHONY: prove-l2-enable prove-l2-enable-fail
prove-l2-enable:
	bash scripts/proof/prove_l2_enable.sh mutant $(PROOF_DIR)

prove-l2-enable-fail:
	bash scripts/proof/prove_l2_enable.sh failing $(PROOF_DIR); status=$$?; \
	  [ $$status -eq 1 ] || { echo "prove-l2-enable-fail: wanted a counterexample (exit 1), got exit $$status" >&2; exit 1; }

.PHONY: prove-l0-clear prove-l0-clear-seed11 prove-l0-clear-fail
prove-l0-clear:
	bash scripts/proof/prove_l0_clear.sh mutant $(PROOF_DIR)

prove-l0-clear-seed11:
	bash scripts/proof/prove_l0_clear.sh seed11 $(PROOF_DIR)

prove-l0-clear-fail:
	bash scripts/proof/prove_l0_clear.sh failing $(PROOF_DIR); status=$$?; \
	  [ $$status -eq 1 ] || { echo "prove-l0-clear-fail: wanted a counterexample (exit 1), got exit $$status" >&2; exit 1; }

# commands of the flow, each on the path
check-tools:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "check-tools: $$command is not installed, see tools/README.rst" >&2; exit 1; }; \
	done; echo "check-tools: $(words $(TOOL_COMMANDS)) commands found"

clean:
	rm -rf $(BUILD_DIR)
