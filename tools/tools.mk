# Lubango-BTB tool commands

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 8
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* ICGx*DC* *_ASAP7_75t_SL
synth_cmd = $(SYNTH) $(SYNTH_SCRIPT)

# place and route, with flow scripts in plain OpenROAD Tcl
PNR := laypnr
PNR_THREADS := 8
pnr_cmd = $(PNR) -no_init -no_splash -exit

# picture of a layout
VIEWER := openroad
viewer_cmd = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# synthesis inputs, slow corner; SLVT is read but on the don't-use list, so
# the netlist is LVT only (both stay read for the equivalence of later netlists)
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT := LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
synth_env = SYNTH_TOP=btb SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" \
  SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_OUT=$(BUILD_DIR)

# equivalence job
equivalence_cmd = tools/equivalence.sh $(BUILD_DIR) "$(RTL)" "$(SYNTH_LIBS) $(MACRO_LIBS)"

# hooks of the placement stage
PLACE_REPAIR_HOOK := tools/hooks/place_repair.tcl
PLACE_REPORT_HOOK := tools/hooks/place_report.tcl

# hooks of the clock tree stage
CTS_TREE_HOOK := tools/hooks/cts_tree.tcl

# hooks of the routing stage
ROUTE_CHECK_HOOK := tools/hooks/route_check.tcl

# GDS merge
GDS_TOOL := klayout
gds_cmd = $(GDS_TOOL) -b

# hooks of the ECO stage
ECO_SETUP_HOOK := tools/hooks/eco_setup.tcl

# four-state reset run of the RTL with the SRAM models
SIMULATOR := poppy
XCHECK_FILES = $(RTL) $(wildcard sim/*.v) tb/btb_xcheck_tb.sv
xcheck_cmd = mkdir -p $(BUILD_DIR)/xcheck && printf '%s\n' $(XCHECK_FILES) > $(BUILD_DIR)/xcheck/files.f && \
  $(SIMULATOR) sim -f $(BUILD_DIR)/xcheck/files.f --top btb_xcheck_tb

# scan shift of the routed netlist in the simulator
scan_shift_cmd = env SIMULATOR=$(SIMULATOR) tools/scan_shift.sh

# unit testbench of the level-0 table
L0_UNIT_FILES = rtl/btb_pkg.sv rtl/btb_l0.sv rtl/clock_gate.sv sim/ICGx1_ASAP7_75t_L.v tb/btb_l0_tb.sv
l0_unit_cmd = mkdir -p $(BUILD_DIR)/l0_unit && printf '%s\n' $(L0_UNIT_FILES) > $(BUILD_DIR)/l0_unit/files.f && \
  $(SIMULATOR) sim -f $(BUILD_DIR)/l0_unit/files.f --top btb_l0_tb

# equivalence checker, run by tools/equivalence.sh
EQUIV := eqcheck

# power estimate: the bench on a stage's netlist in the simulator's
# Verilator interface, then the P&R tool's power analysis
POWER_SIM = $(SIMULATOR) verilate
POWER_THREADS := 4

# every command of this file, for the check that they are installed
TOOL_COMMANDS := $(SYNTH) $(PNR) $(SIMULATOR) $(EQUIV) $(VIEWER) $(GDS_TOOL)
