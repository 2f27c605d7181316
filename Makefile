# CZC macro

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Flow
#
# One script and one database a stage, under $(OUT). A stage runs again only
# when the content of its inputs, scripts or settings changes: its stamp
# holds their hash, and make compares that, not file dates. Trials use their
# own OUT, for example: make place OUT=build/flow/trial
# ---------------------------------------------------------------------------

DESIGN ?= design.json
OUT ?= build/czc
ECO2 ?= build/eco2
ECO3 ?= build/eco3
ECO3_SRC := build/eco3/src
ECO3_SDC := $(ECO3_SRC)/constraints
PARAMS ?= TAPS 9
CLOCK_PS ?= 1000
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
platform := $(FLOW_HOME)/platforms/asap7

top := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

export CZC_OUT := $(OUT)
export CZC_KIT := $(OUT)/kit
export CZC_FLOW := flow
export CZC_TOP := $(top)
export CZC_FILES := $(rtl)
export CZC_PARAMS := $(PARAMS)
export CZC_CLOCK_PS := $(CLOCK_PS)
export CZC_THREADS := $(THREADS)

# Stages: database, script, inputs beside the previous stage's output
stages := 2_1_floorplan 2_2_pins 2_3_taps 2_4_pdn 2_5_scan 3_1_global 3_2_spares 3_3_stitch 3_4_detail \
  4_1_cts 4_2_repair 5_1_grt 5_2_drt 5_3_eco 5_4_eco_route 6_final
script_2_1_floorplan := floorplan
script_2_2_pins := pins
script_2_3_taps := taps
script_2_4_pdn := pdn
script_2_5_scan := scan
script_3_1_global := global_place
script_3_2_spares := spares
script_3_3_stitch := scan_stitch
script_3_4_detail := detail_place
script_4_1_cts := cts
script_4_2_repair := cts_repair
script_5_1_grt := global_route
script_5_2_drt := detail_route
script_5_3_eco := eco
script_5_4_eco_route := eco_route
script_6_final := final
previous_2_1_floorplan := 1_synth.v
previous_2_2_pins := 2_1_floorplan.odb
previous_2_3_taps := 2_2_pins.odb
previous_2_4_pdn := 2_3_taps.odb
previous_2_5_scan := 2_4_pdn.odb
previous_3_1_global := 2_5_scan.odb
previous_3_2_spares := 3_1_global.odb
previous_3_3_stitch := 3_2_spares.odb
previous_3_4_detail := 3_3_stitch.odb
previous_4_1_cts := 3_4_detail.odb
previous_4_2_repair := 4_1_cts.odb
previous_5_1_grt := 4_2_repair.odb
previous_5_2_drt := 5_1_grt.odb
previous_5_3_eco := 5_2_drt.odb
previous_5_4_eco_route := 5_3_eco.odb
previous_6_final := 5_4_eco_route.odb
extra_3_4_detail := flow/report_cells.tcl
extra_4_1_cts := flow/clocks.tcl flow/scan_en_tree.tcl
extra_4_2_repair := flow/clocks.tcl flow/report_cells.tcl
extra_5_1_grt := flow/clocks.tcl flow/report_cells.tcl
extra_5_2_drt := flow/clocks.tcl
extra_5_3_eco := flow/clocks.tcl flow/extract.tcl flow/report_cells.tcl
extra_5_4_eco_route := flow/clocks.tcl
extra_6_final := flow/clocks.tcl flow/report_cells.tcl
common := flow/common.tcl constraints/czc_func.sdc $(OUT)/1_synth.roles
inputs_1_synth := $(rtl) $(DESIGN) flow/synth.tcl flow/abc.script
$(foreach stage,$(stages),$(eval inputs_$(stage) := $(OUT)/$(previous_$(stage)) flow/$(script_$(stage)).tcl $(common) $(extra_$(stage))))

.PHONY: synth floorplan place cts route eco final gds clock-report clock-report-fault views FORCE
.PHONY: ci-place check-place check-floorplan check-place-fault check-floorplan-fault
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_4_pdn.odb
place: $(OUT)/3_4_detail.odb
cts: $(OUT)/4_2_repair.odb
route: $(OUT)/5_2_drt.odb
eco: $(OUT)/5_4_eco_route.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds

# CI: the flow through global placement and scan stitching, then the gates
# on constraints, SRAMs and supplies, and the floorplan and scan targets
CHECK_ODB ?= $(OUT)/3_3_stitch.odb
ci-place: $(OUT)/3_3_stitch.odb
	$(MAKE) check-place check-floorplan CHECK_ODB=$(OUT)/3_3_stitch.odb

check-place:
	@mkdir -p $(OUT)/logs
	for mode in func shift; do \
	  CZC_STAGE=check CZC_CHECK_MODE=$$mode CZC_CHECK_ODB=$(CHECK_ODB) openroad -no_init -exit -threads $(THREADS) \
	    flow/check_place.tcl > $(OUT)/logs/check_place_$$mode.log 2>&1 || { grep -m 20 -E "^(FAIL|Error)" $(OUT)/logs/check_place_$$mode.log; exit 1; }; \
	  tail -1 $(OUT)/logs/check_place_$$mode.log; done

check-floorplan:
	@mkdir -p $(OUT)/logs
	CZC_STAGE=check CZC_CHECK_ODB=$(CHECK_ODB) openroad -no_init -exit -threads $(THREADS) flow/check_floorplan.tcl \
	  > $(OUT)/logs/check_floorplan.log 2>&1 || { grep -E "^(FAIL|Error)" $(OUT)/logs/check_floorplan.log; exit 1; }
	@tail -1 $(OUT)/logs/check_floorplan.log

# The CI gate must fail on a constraint that matches nothing, overlapping
# SRAMs and a loose supply pin, each planted in a copy
check-place-fault:
	@mkdir -p $(OUT)/logs
	sed 's/get_ports chain_out_\*/get_ports chain_outs_*/' constraints/czc_func.sdc > $(OUT)/fault_func.sdc
	CZC_STAGE=check CZC_CHECK_ODB=$(CHECK_ODB) CZC_FAULT_ODB=$(OUT)/fault_place.odb \
	  openroad -no_init -exit flow/fault_place.tcl > $(OUT)/logs/fault_place.log 2>&1
	! CZC_STAGE=check CZC_CHECK_MODE=func CZC_CHECK_SDC=$(OUT)/fault_func.sdc CZC_CHECK_ODB=$(OUT)/fault_place.odb \
	  openroad -no_init -exit -threads $(THREADS) flow/check_place.tcl > $(OUT)/logs/check_place_fault.log 2>&1
	grep -q "^FAIL constraint: get_ports chain_outs_\* matches nothing" $(OUT)/logs/check_place_fault.log
	grep -q "^FAIL macros .* overlap" $(OUT)/logs/check_place_fault.log
	grep -q "^FAIL supply pin .*/VDD is not on VDD" $(OUT)/logs/check_place_fault.log
	@grep "^FAIL" $(OUT)/logs/check_place_fault.log

# The floorplan check must fail on a copy with a turned SRAM, a moved pin, a
# signal wire on M8, a missing M9 strap, a die wider than the frozen outline
# and four spare faults. Run again with spare_01_nand0 in the list of used
# spares, whose input the copy has moved to scan_en as a metal change would,
# it must pass that gate's tie rule and still fail the other spare faults.
check-floorplan-fault:
	CZC_STAGE=check CZC_CHECK_ODB=$(CHECK_ODB) CZC_FAULT_ODB=$(OUT)/fault_floorplan.odb \
	  openroad -no_init -exit flow/fault_floorplan.tcl > $(OUT)/logs/fault_floorplan.log 2>&1
	! CZC_STAGE=check CZC_CHECK_ODB=$(OUT)/fault_floorplan.odb openroad -no_init -exit -threads $(THREADS) \
	  flow/check_floorplan.tcl > $(OUT)/logs/check_floorplan_fault.log 2>&1
	grep -q "^FAIL line1 is R0, planned MX" $(OUT)/logs/check_floorplan_fault.log
	grep -q "^FAIL each chain_in pin has its chain_out twin" $(OUT)/logs/check_floorplan_fault.log
	grep -q "^FAIL no signal wire above M7" $(OUT)/logs/check_floorplan_fault.log
	grep -q "^FAIL VDD has 24 M9 straps inside the die" $(OUT)/logs/check_floorplan_fault.log
	grep -q "^FAIL die .* is the frozen 270.000 x 122.040 um" $(OUT)/logs/check_floorplan_fault.log
	grep -q "^FAIL every spare module holds two scan flops" $(OUT)/logs/check_floorplan_fault.log
	grep -q "^FAIL every spare gate input and flop D is on its module's tie net; loose: 1 spare_01_nand0/A" $(OUT)/logs/check_floorplan_fault.log
	grep -q "^FAIL spare gates, ties and tie nets are dont_touch; not: 1 spare_03_nor0" $(OUT)/logs/check_floorplan_fault.log
	grep -q "^FAIL u_mult_array clk: .* nearest clk spare module" $(OUT)/logs/check_floorplan_fault.log
	@grep "^FAIL" $(OUT)/logs/check_floorplan_fault.log
	echo spare_01_nand0 > $(OUT)/spares_used_fault.txt
	! CZC_STAGE=check CZC_CHECK_ODB=$(OUT)/fault_floorplan.odb CZC_SPARES_USED=$(OUT)/spares_used_fault.txt openroad -no_init -exit \
	  -threads $(THREADS) flow/check_floorplan.tcl > $(OUT)/logs/check_floorplan_fault_used.log 2>&1
	grep -q "^ok   every spare gate input and flop D is on its module's tie net; loose: 0" $(OUT)/logs/check_floorplan_fault_used.log
	grep -q "^FAIL every spare module holds two scan flops" $(OUT)/logs/check_floorplan_fault_used.log
	grep -q "^FAIL spare gates, ties and tie nets are dont_touch; not: 1 spare_03_nor0" $(OUT)/logs/check_floorplan_fault_used.log
	@grep "spare gate input" $(OUT)/logs/check_floorplan_fault_used.log

# Stamps, rewritten only when the hash changes
$(OUT)/stamps/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs_$*); echo "$(PARAMS) $(CLOCK_PS) $(top)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
ifeq ($(filter $(OUT),$(ECO2) $(ECO3)),)
$(foreach stage,1_synth $(stages),$(eval $(OUT)/stamps/$(stage).hash: $(filter $(OUT)/%,$(inputs_$(stage)))))
endif

# Run-time copy of the kit's Liberty. The smallest cells (x1p*, xp*) crowd
# the pins and are marked dont_use here, for ABC and OpenROAD alike.
kit_mark := sed -E 's/^( *cell \(\w*x(1)?p[0-9]+\w*\) *\{)/\1\n    dont_use : true ;/'

%/kit/.done:
	@mkdir -p $(@D)
	for lib in $(platform)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_{SS,FF,TT}_*.lib.gz; do \
	  gunzip -c $$lib | $(kit_mark) > $(@D)/$$(basename $$lib .gz); done
	for lib in $(platform)/lib/NLDM/asap7sc7p5t_SEQ_{LVT,SLVT}_{SS,FF,TT}_nldm_220123.lib; do \
	  $(kit_mark) $$lib > $(@D)/$$(basename $$lib); done
	cp $(platform)/lib/NLDM/{fakeram_256x128,fakeram7_256x256,fakeram7_64x256}.lib $(@D)
	touch $@

# The ECOs' folders have their own synthesis and final stage, at the end
ifeq ($(filter $(OUT),$(ECO2) $(ECO3)),)
$(OUT)/1_synth.v $(OUT)/1_synth.roles &: $(OUT)/stamps/1_synth.hash $(OUT)/kit/.done
	@mkdir -p $(OUT)/logs $(OUT)/reports
	yosys -c flow/synth.tcl > $(OUT)/logs/1_synth.log 2>&1 || { tail -20 $(OUT)/logs/1_synth.log; exit 1; }
	@grep -E "^ +[0-9]+ +\S+ +cells$$|Chip area" $(OUT)/reports/synth_stat.txt

$(foreach stage,$(stages),$(eval $(OUT)/$(stage).odb: $(OUT)/stamps/$(stage).hash $(OUT)/$(previous_$(stage))))
$(OUT)/%.odb:
	@mkdir -p $(OUT)/logs $(OUT)/reports
	CZC_STAGE=$* openroad -no_init -exit -threads $(THREADS) flow/$(script_$*).tcl > $(OUT)/logs/$*.log 2>&1 \
	  || { tail -30 $(OUT)/logs/$*.log; exit 1; }
	@grep -hE "^(scan swap|cells|[0-9_a-z]+: WNS)" $(OUT)/logs/$*.log || true
endif

# GDS: the final DEF streamed by KLayout with the platform's layer map, and
# the cells' layouts merged in. The .lyt names its LEFs relative to the DEF's
# folder; streamed from elsewhere, the vias would be lost with only a warning.
lefs := $(platform)/lef/asap7_tech_1x_201209.lef $(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach ram,fakeram_256x128 fakeram7_256x256 fakeram7_64x256,$(platform)/lef/$(ram).lef)
$(OUT)/6_final.gds: $(OUT)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform)/KLayout/asap7.lyt \
	  --output $(OUT)/klayout.lyt --lef-files $(lefs) --reference-dir $(OUT) > $(OUT)/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(top) -rd in_def=$(OUT)/6_final.def \
	  -rd in_files="$(platform)/gds/asap7sc7p5t_28_L_220121a.gds $(platform)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd out_file=$(OUT)/6_final.new.gds -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(OUT)/logs/6_gds.log 2>&1 || { tail -20 $(OUT)/logs/6_gds.log; exit 1; }
	! grep -iE "warn.*via" $(OUT)/logs/6_gds.log
	mv $(OUT)/6_final.new.gds $@

# The layout picture comes from the 'picture' target below, on any database

# Clock report at SS, TT and FF, one corner a session. CLOCK_ODB picks the
# database.
CLOCK_ODB ?= $(OUT)/6_final.odb
clock-report: flow/clocks.tcl
	@mkdir -p $(OUT)/logs
	for corner in ss tt ff; do for mode in func shift; do \
	  log=$(OUT)/logs/clock_report_$(basename $(notdir $(CLOCK_ODB)))_$${corner}_$$mode.log; \
	  CZC_STAGE=report CZC_REPORT_ODB=$(CLOCK_ODB) CZC_REPORT_CORNER=$$corner CZC_REPORT_MODE=$$mode \
	    openroad -no_init -exit -threads $(THREADS) flow/clock_report.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(ss|tt|ff) |^  SRAM|^FAIL|^clock report|^parasitics|^Error" $$log; done; done; \
	exit $${failed:-0}

# The fault target must fail on a skew limit set to 10 ps, on a routed
# database whose extracted SPEF is left unread, on a copy of the shift
# constraints with a clock-path transition limit of 40 ps, on a copy
# without that limit, and on the tree's database (estimated wires) against a
# copy of the functional constraints with a limit of 80 ps.
CLOCK_TREE_ODB ?= $(OUT)/4_2_repair.odb
clock_fault = CZC_STAGE=report CZC_REPORT_ODB=$(CLOCK_ODB) CZC_REPORT_CORNER=ss
clock-report-fault:
	@mkdir -p $(OUT)/logs $(OUT)/fault
	! $(clock_fault) CZC_REPORT_MODE=func CZC_SKEW_LIMIT=10 openroad -no_init -exit \
	  -threads $(THREADS) flow/clock_report.tcl > $(OUT)/logs/clock_report_fault.log 2>&1
	grep -q "^FAIL clk skew .* is over 10.0 ps at ss" $(OUT)/logs/clock_report_fault.log
	@grep "^FAIL" $(OUT)/logs/clock_report_fault.log
	! $(clock_fault) CZC_REPORT_MODE=func CZC_REPORT_DROP_SPEF=1 openroad -no_init -exit \
	  -threads $(THREADS) flow/clock_report.tcl > $(OUT)/logs/clock_report_fault_spef.log 2>&1
	grep -q "^FAIL clock net .* has no parasitics" $(OUT)/logs/clock_report_fault_spef.log
	@grep -m 3 "^FAIL" $(OUT)/logs/clock_report_fault_spef.log
	sed -E 's/^(set_max_transition -clock_path) [0-9.]+/\1 40/' constraints/czc_shift.sdc > $(OUT)/fault/czc_shift_slew40.sdc
	grep -q "^set_max_transition -clock_path 40 " $(OUT)/fault/czc_shift_slew40.sdc
	! $(clock_fault) CZC_REPORT_MODE=shift CZC_REPORT_SDC=$(OUT)/fault/czc_shift_slew40.sdc openroad -no_init -exit \
	  -threads $(THREADS) flow/clock_report.tcl > $(OUT)/logs/clock_report_fault_slew.log 2>&1
	grep -q "^FAIL ss shift clock slew .* is over 40.0 ps" $(OUT)/logs/clock_report_fault_slew.log
	@grep -m 3 "^FAIL" $(OUT)/logs/clock_report_fault_slew.log
	@grep -c "^FAIL ss shift clock slew" $(OUT)/logs/clock_report_fault_slew.log
	grep -v "^set_max_transition -clock_path" constraints/czc_shift.sdc > $(OUT)/fault/czc_shift_no_slew.sdc
	! $(clock_fault) CZC_REPORT_MODE=shift CZC_REPORT_SDC=$(OUT)/fault/czc_shift_no_slew.sdc openroad -no_init -exit \
	  -threads $(THREADS) flow/clock_report.tcl > $(OUT)/logs/clock_report_fault_no_slew.log 2>&1
	grep -q "^FAIL ss shift: no clock-path transition limit on clk" $(OUT)/logs/clock_report_fault_no_slew.log
	@grep -m 3 "^FAIL" $(OUT)/logs/clock_report_fault_no_slew.log
	sed -E 's/^(set_max_transition -clock_path) [0-9.]+/\1 80/' constraints/czc_func.sdc > $(OUT)/fault/czc_func_slew80.sdc
	grep -q "^set_max_transition -clock_path 80 " $(OUT)/fault/czc_func_slew80.sdc
	! CZC_STAGE=report CZC_REPORT_ODB=$(CLOCK_TREE_ODB) CZC_REPORT_CORNER=ss CZC_REPORT_MODE=func \
	  CZC_REPORT_SDC=$(OUT)/fault/czc_func_slew80.sdc openroad -no_init -exit -threads $(THREADS) \
	  flow/clock_report.tcl > $(OUT)/logs/clock_report_fault_tree.log 2>&1
	grep -q "^clock report: .* estimated wires$$" $(OUT)/logs/clock_report_fault_tree.log
	grep -q "^FAIL ss func clock slew .* is over 80.0 ps, estimated$$" $(OUT)/logs/clock_report_fault_tree.log
	@grep -m 3 "^FAIL" $(OUT)/logs/clock_report_fault_tree.log

# Hand-off views: late and early Liberty at SS, TT and FF, one corner a
# session, written from derated copies of the kit's libraries and of the
# parasitics under $(OUT)/derated; then the abstract LEF and the constraints.
# The SPEF comes with the final stage.
export CZC_VIEWS := $(OUT)/views
export CZC_DERATED := $(OUT)/derated
views: $(OUT)/6_final.odb flow/views.tcl flow/abstract.tcl flow/derate_liberty.py flow/derate_spef.py flow/clocks.tcl
	for corner in ss tt ff; do \
	  CZC_STAGE=views CZC_VIEW_CORNER=$$corner openroad -no_init -exit -threads $(THREADS) flow/views.tcl \
	    > $(OUT)/logs/views_$$corner.log 2>&1 || { tail -20 $(OUT)/logs/views_$$corner.log; exit 1; }; done
	CZC_STAGE=abstract openroad -no_init -exit -threads $(THREADS) flow/abstract.tcl > $(OUT)/logs/abstract.log 2>&1 \
	  || { tail -20 $(OUT)/logs/abstract.log; exit 1; }
	@ls $(CZC_VIEWS) $(OUT)/6_final.spef

# Abutment check of two copies side by side, both R0: every west and east
# pin of the LEF abstract must meet its twin, and at SS, TT and FF the chain
# paths from the west copy into the east copy, timed on the views, must
# agree with flat timing of the pair within 10 ps. Each corner and timing
# gets its own sta session of at most 4 threads.
ABUTMENT_OUT ?= $(OUT)/abutment
abutment_sta := sta -no_init -no_splash -threads 4 -exit flow/abutment.tcl
export CZC_ABUT_OUT := $(ABUTMENT_OUT)

.PHONY: abutment abutment-fault
abutment: flow/abutment.tcl flow/abutment_pair.tcl flow/abutment_pins.tcl tests/abutment/czc_pair.sdc tests/abutment/czc_pair_model.sdc
	@mkdir -p $(ABUTMENT_OUT)/logs
	openroad -no_init -exit -threads 4 flow/abutment_pins.tcl > $(ABUTMENT_OUT)/logs/abutment_pins.log 2>&1 || failed=1; \
	grep -E "^abutment pins|^FAIL|^Error" $(ABUTMENT_OUT)/logs/abutment_pins.log || failed=1; \
	for corner in ss tt ff; do \
	  for timing in flat model; do \
	    CZC_ABUT_CORNER=$$corner CZC_ABUT_TIMING=$$timing $(abutment_sta) > $(ABUTMENT_OUT)/logs/abutment_$${corner}_$$timing.log 2>&1 \
	      || failed=1; done; \
	  grep -hE "^(ss|tt|ff) chain|^FAIL|^abutment: .* (passes|failures)|^Error" $(ABUTMENT_OUT)/logs/abutment_$${corner}_{flat,model}.log \
	    || failed=1; done; \
	exit $${failed:-0}

# The fault target must fail on the east copy moved north by one M4 track,
# where no chain pin meets its twin, and at SS on models whose clk to
# chain_out arcs are 20 ps slower.
abutment-fault:
	@mkdir -p $(ABUTMENT_OUT)/logs
	! CZC_ABUT_SHIFT=1 openroad -no_init -exit -threads 4 flow/abutment_pins.tcl > $(ABUTMENT_OUT)/logs/abutment_fault_pins.log 2>&1
	grep -q "^FAIL west chain_out_.* does not meet chain_in_" $(ABUTMENT_OUT)/logs/abutment_fault_pins.log
	@grep -m 3 "^FAIL" $(ABUTMENT_OUT)/logs/abutment_fault_pins.log
	CZC_ABUT_CORNER=ss CZC_ABUT_TIMING=flat $(abutment_sta) > $(ABUTMENT_OUT)/logs/abutment_fault_flat.log 2>&1
	! CZC_ABUT_CORNER=ss CZC_ABUT_TIMING=model CZC_ABUT_FAULT=slow_model $(abutment_sta) \
	  > $(ABUTMENT_OUT)/logs/abutment_fault_model.log 2>&1
	grep -q "^FAIL ss chain bit .* setup slack: model .* over 10 ps" $(ABUTMENT_OUT)/logs/abutment_fault_model.log
	grep -q "^FAIL ss chain bit .* hold slack: model .* over 10 ps" $(ABUTMENT_OUT)/logs/abutment_fault_model.log
	@grep -m 3 "^FAIL" $(ABUTMENT_OUT)/logs/abutment_fault_model.log

# Models against flat timing at every port: under the top's constraints, the
# worst setup and hold slack of each port bit on the late and early views must
# agree with the final netlist and SPEF within 10 ps at SS, TT and FF. Flat
# runs first at each corner, and each run is its own sta session of at most
# 4 threads.
MODEL_CHECK_OUT ?= $(OUT)/model_check
model_check_sta := sta -no_init -no_splash -threads 4 -exit flow/model_check.tcl
export CZC_MODEL_CHECK_OUT := $(MODEL_CHECK_OUT)

.PHONY: model-check model-check-fault handoff
model-check: flow/model_check.tcl flow/abutment_pair.tcl tests/handoff/czc_top.sdc tests/handoff/czc_top_model.sdc
	@mkdir -p $(MODEL_CHECK_OUT)/logs
	for corner in ss tt ff; do \
	  for timing in flat model; do \
	    CZC_MODEL_CHECK_CORNER=$$corner CZC_MODEL_CHECK_TIMING=$$timing $(model_check_sta) \
	      > $(MODEL_CHECK_OUT)/logs/model_check_$${corner}_$$timing.log 2>&1 || failed=1; done; \
	  grep -hE "^(ss|tt|ff)[ :]|^FAIL|^model check: .* (passes|failures)|^Error" \
	    $(MODEL_CHECK_OUT)/logs/model_check_$${corner}_{flat,model}.log || failed=1; done; \
	exit $${failed:-0}

# The fault target must fail at SS on a late model whose setup arcs at
# pix_in_valid are 20 ps larger, and on models without arcs at pix_in_sof, each
# time at that port alone.
model-check-fault:
	@mkdir -p $(MODEL_CHECK_OUT)/logs
	CZC_MODEL_CHECK_CORNER=ss CZC_MODEL_CHECK_TIMING=flat $(model_check_sta) > $(MODEL_CHECK_OUT)/logs/model_check_fault_flat.log 2>&1
	! CZC_MODEL_CHECK_CORNER=ss CZC_MODEL_CHECK_TIMING=model CZC_MODEL_CHECK_FAULT=slow_setup $(model_check_sta) \
	  > $(MODEL_CHECK_OUT)/logs/model_check_fault_slow.log 2>&1
	grep -q "^FAIL ss pix_in_valid setup slack: model .* over 10 ps" $(MODEL_CHECK_OUT)/logs/model_check_fault_slow.log
	test $$(grep -c "^FAIL" $(MODEL_CHECK_OUT)/logs/model_check_fault_slow.log) -eq 1
	@grep "^FAIL" $(MODEL_CHECK_OUT)/logs/model_check_fault_slow.log
	! CZC_MODEL_CHECK_CORNER=ss CZC_MODEL_CHECK_TIMING=model CZC_MODEL_CHECK_FAULT=no_arc $(model_check_sta) \
	  > $(MODEL_CHECK_OUT)/logs/model_check_fault_arc.log 2>&1
	grep -q "^FAIL ss pix_in_sof has no model timing" $(MODEL_CHECK_OUT)/logs/model_check_fault_arc.log
	! grep "^FAIL" $(MODEL_CHECK_OUT)/logs/model_check_fault_arc.log | grep -v " pix_in_sof "
	@grep "^FAIL" $(MODEL_CHECK_OUT)/logs/model_check_fault_arc.log

# Hand-off set: the GDS, abstract, netlist, SPEF, late and early models at each
# corner and the constraints of both modes, taken from the stages that wrote
# them into one folder with a manifest. It runs after make signoff's stages
# and views, and fails on a file that is missing, empty or older than the
# final database.
# HANDOFF_BLOCK picks the block: eco3, release 1.5 (the default), eco2,
# release 1.4, or base, release 1.3 in $(OUT). The ECO 3 block's constraints
# are its patched copy's.
HANDOFF_BLOCK ?= eco3
HANDOFF := $(OUT)/handoff
export CZC_HANDOFF := $(HANDOFF)
.PHONY: handoff handoff-set
ifeq ($(HANDOFF_BLOCK),base)
handoff: handoff-set
else ifeq ($(HANDOFF_BLOCK),eco2)
handoff:
	$(MAKE) handoff-set OUT=$(ECO2) CZC_FINAL_WRITER="ECO 2 stage (flow/eco2.tcl)"
else ifeq ($(HANDOFF_BLOCK),eco3)
handoff:
	$(MAKE) handoff-set OUT=$(ECO3) CZC_SDC=$(ECO3_SDC) CZC_FINAL_WRITER="ECO 3 stage (flow/eco3.tcl)"
else
handoff:
	@echo "HANDOFF_BLOCK is eco3, eco2 or base, not '$(HANDOFF_BLOCK)'"; exit 1
endif

handoff-set: $(OUT)/6_final.gds flow/handoff.tcl flow/handoff_sdc.tcl
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(OUT)/logs
	for mode in func shift; do \
	  CZC_HANDOFF_MODE=$$mode sta -no_init -no_splash -threads 4 -exit flow/handoff_sdc.tcl \
	    > $(OUT)/logs/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(OUT)/logs/handoff_sdc_$$mode.log; exit 1; }; done
	tclsh flow/handoff.tcl

# ---------------------------------------------------------------------------
# Tests
#
# signoff is the project's sign-off command; these targets only call it. The
# own tests (model, unit benches, chain, four-state) cover what it does not.
# ---------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8

.PHONY: ci test model-test bench early chain fourstate registers unit scan-sim

# the README's test command, run by CI on a clean clone
ci: model-test bench chain fourstate registers ci-place early bench-eco3 tests-eco3 early-eco3

test: ci

model-test:
	python3 -m pytest -q model/

bench:
	signoff run signoff/czc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

early: $(OUT)/3_3_stitch.odb
	signoff run signoff/czc.toml --early $(OUT)/3_3_stitch.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# ECO 2's configuration on the same placed database: its constraints are release 1.3's
.PHONY: early-eco2 early-eco3
early-eco2: eco2-src $(OUT)/3_3_stitch.odb
	signoff run signoff/czc_eco2.toml --early $(OUT)/3_3_stitch.odb -j $(SIGNOFF_JOBS) --out build/signoff/early_eco2

# ECO 3's configuration on the same placed database, with the patched copy's constraints
early-eco3: $(ECO3_SRC)/design.json $(ECO3_SDC)/czc_func.sdc $(ECO3_SDC)/czc_shift.sdc $(OUT)/3_3_stitch.odb
	signoff run signoff/czc_eco3.toml --early $(OUT)/3_3_stitch.odb -j $(SIGNOFF_JOBS) --out build/signoff/early_eco3

chain:
	tests/chain/run.sh

fourstate:
	tests/fourstate/run.sh

registers:
	tests/registers/run.sh

unit:
	tests/unit/czc_smoke.sh 9
	tests/unit/run_coef.sh
	tests/unit/run_fabric_gain.sh

# Whole sign-off from the committed files: release 1.3's flow to GDS and
# the views, ECO 2's stage, GDS and views on its database, and then ECO 3's
# sign-off on that (signoff-eco3 below): the signoff command and the own
# checks of what it does not measure. make handoff then gathers the ECO 3
# block's hand-off set. signoff-base and signoff-eco2 sign off release 1.3
# and ECO 2 on their own. Every part runs, and a target fails if any part
# failed. SIGNOFF_ARGS=--record has the run write runs/signoff.csv, the
# figures that the record check compares later runs with.
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-base targets
signoff: $(OUT)/6_final.gds views
	$(MAKE) gds views OUT=$(ECO2)
	$(MAKE) signoff-eco3

signoff-base: $(OUT)/6_final.gds views
	status=0; \
	signoff run signoff/czc.toml -j $(SIGNOFF_JOBS) --out build/signoff/czc $(SIGNOFF_ARGS) || status=1; \
	tests/scan/run.sh $(OUT)/6_final.odb || status=1; \
	$(MAKE) clock-report CLOCK_ODB=$(OUT)/4_2_repair.odb || status=1; \
	$(MAKE) clock-report CLOCK_ODB=$(OUT)/6_final.odb || status=1; \
	$(MAKE) check-floorplan CHECK_ODB=$(OUT)/6_final.odb || status=1; \
	$(MAKE) abutment || status=1; \
	$(MAKE) model-check || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) power-breakdown || status=1; \
	$(MAKE) growth || status=1; \
	tests/fourstate/run.sh || status=1; \
	tests/chain/run.sh || status=1; \
	tests/registers/run.sh || status=1; \
	exit $$status

# SLVT share, starting utilization and outline
targets:
	python3 tests/targets/check_targets.py --cells $(OUT)/reports/6_final_cells.txt --floorplan $(OUT)/reports/floorplan.txt

# Scan shift flush of a database's netlist. SCAN_FAULT=swap (scan_in 2 and 5
# exchanged) or SCAN_FAULT=cut (scan_in 3 tied low) plants a fault, and the run
# must then fail.
SCAN_ODB ?= $(OUT)/3_3_stitch.odb
SCAN_FAULT ?=

scan-sim: $(SCAN_ODB)
	tests/scan/run.sh $(SCAN_ODB) $(SCAN_FAULT)

# ---------------------------------------------------------------------------
# Records: a picture of a database's placement, colored by unit
# ---------------------------------------------------------------------------

PICTURE_ODB ?= $(OUT)/3_4_detail.odb
PICTURE ?= runs/czc_placed.png
# instance names to mark, one a line, or nothing
PICTURE_MARKED ?=
# wire boxes to mark (flow/gds_xor.py --shapes), or nothing
PICTURE_WIRES ?=

.PHONY: picture
picture:
	@mkdir -p $(OUT)/logs
	CZC_PICTURE_ODB=$(PICTURE_ODB) CZC_PICTURE_BOXES=$(OUT)/picture_boxes.txt \
	  openroad -no_init -exit flow/picture_dump.tcl > $(OUT)/logs/picture.log 2>&1
	klayout -zz -r flow/picture.py -rd boxes=$(OUT)/picture_boxes.txt -rd image=$(PICTURE) -rd marked=$(PICTURE_MARKED) \
	  -rd wires=$(PICTURE_WIRES)

# Cell growth between two databases, every added cell classed by the step
# that made it and checked on its connections. The run fails when a cell
# falls in no class or the classes do not add up to the change.
GROWTH_BEFORE ?= $(OUT)/3_4_detail.odb
GROWTH_AFTER ?= $(OUT)/6_final.odb
growth_run = openroad -no_init -exit -threads 4 flow/report_growth.tcl

.PHONY: growth growth-fault
growth:
	@mkdir -p $(OUT)/logs $(OUT)/reports
	CZC_GROWTH_BEFORE=$(GROWTH_BEFORE) CZC_GROWTH_AFTER=$(GROWTH_AFTER) CZC_GROWTH_REPORT=$(OUT)/reports/growth.txt \
	  $(growth_run) > $(OUT)/logs/growth.log 2>&1 || { grep -E "^(FAIL|Error)" $(OUT)/logs/growth.log; exit 1; }
	@cat $(OUT)/reports/growth.txt

# The fault target renames one hold buffer to a name that no step uses, and
# the run must then fail on a cell in no class
growth-fault:
	@mkdir -p $(OUT)/logs $(OUT)/reports
	! CZC_GROWTH_FAULT=unnamed CZC_GROWTH_BEFORE=$(GROWTH_BEFORE) CZC_GROWTH_AFTER=$(GROWTH_AFTER) \
	  CZC_GROWTH_REPORT=$(OUT)/reports/growth_fault.txt $(growth_run) > $(OUT)/logs/growth_fault.log 2>&1
	grep -q "^FAIL in no class: unnamed_0 " $(OUT)/logs/growth_fault.log
	@grep "^FAIL" $(OUT)/logs/growth_fault.log

# Power by class on a database and its SPEF, with the activity, SRAM views and
# port loads of a sign-off run (POWER_SIGNOFF, the folder of its report.json)
# and the specification's SRAM estimate. The run fails when a cell falls in
# no class, the classes do not add up to the design's total, or the total
# differs from the sign-off run's.
POWER_ODB ?= $(OUT)/6_final.odb
POWER_SPEF ?= $(basename $(POWER_ODB)).spef
POWER_SIGNOFF ?= build/signoff/czc
power_run = CZC_STAGE=report CZC_POWER_ODB=$(POWER_ODB) CZC_POWER_SPEF=$(POWER_SPEF) CZC_POWER_SIGNOFF=$(POWER_SIGNOFF) \
  CZC_POWER_LIMITS=signoff/czc.limits.toml openroad -no_init -exit -threads 4 flow/report_power.tcl

.PHONY: power-breakdown power-breakdown-fault
power-breakdown:
	@mkdir -p $(OUT)/logs $(OUT)/reports
	CZC_POWER_REPORT=$(OUT)/reports/power_$(basename $(notdir $(POWER_ODB))).txt $(power_run) \
	  > $(OUT)/logs/power_breakdown.log 2>&1 || { grep -E "^(FAIL|Error)" $(OUT)/logs/power_breakdown.log; exit 1; }
	@cat $(OUT)/reports/power_$(basename $(notdir $(POWER_ODB))).txt

# The fault target renames a leaf clock buffer to a name that no step uses,
# and then leaves the SPEF unread; each run must fail
power-breakdown-fault:
	@mkdir -p $(OUT)/logs $(OUT)/reports
	! CZC_POWER_FAULT=unnamed CZC_POWER_REPORT=$(OUT)/reports/power_fault_unnamed.txt $(power_run) \
	  > $(OUT)/logs/power_fault_unnamed.log 2>&1
	grep -q "^FAIL in no class: unnamed_0 " $(OUT)/logs/power_fault_unnamed.log
	grep -q "^FAIL classes add up to " $(OUT)/logs/power_fault_unnamed.log
	@grep "^FAIL" $(OUT)/logs/power_fault_unnamed.log
	! CZC_POWER_FAULT=spef CZC_POWER_REPORT=$(OUT)/reports/power_fault_spef.txt $(power_run) \
	  > $(OUT)/logs/power_fault_spef.log 2>&1
	grep -q "^FAIL total .* differs from the sign-off's " $(OUT)/logs/power_fault_spef.log
	@grep "^FAIL" $(OUT)/logs/power_fault_spef.log

# ---------------------------------------------------------------------------
# ECO 2: the late-sync flag, in metal on release 1.3's final database
#
# The patches in eco/eco2 are applied to a copy of the sources under
# $(ECO2_SRC), never to rtl/ or tb/. The copy's folder is fixed, because the
# patched testbench reads its cases from there.
# ---------------------------------------------------------------------------

ECO2_SRC := build/eco2/src
eco2_patches := $(sort $(wildcard eco/eco2/*.patch))
eco2_inputs := $(eco2_patches) eco/eco2/copy_design.py design.json $(rtl) $(wildcard tb/*.sv model/*.py) tests/gen_cases.py \
  $(wildcard tests/models/* tests/fourstate/* tests/chain/* tests/registers/* tests/mutants/*)

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/design.json

$(ECO2_SRC)/stamp.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco2_inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/design.json: $(ECO2_SRC)/stamp.hash
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model $(ECO2_SRC)/
	cp -r tests/gen_cases.py tests/models tests/fourstate tests/chain tests/registers tests/mutants $(ECO2_SRC)/tests/
	cp design.json $(ECO2_SRC)/design.json.new
	for patch in $(eco2_patches); do patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cd $(ECO2_SRC) && python3 tests/gen_cases.py > /dev/null
	python3 eco/eco2/copy_design.py $(ECO2_SRC)
	mv $(ECO2_SRC)/design.json.new $@

# Synthesis of the patched copy with the base's script and settings, for
# sign-off's equivalence check only: the ECO stage takes no cell from it
eco2_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))' 2>/dev/null)

$(ECO2)/stamps/1_synth.hash: FORCE $(ECO2_SRC)/design.json
	@mkdir -p $(@D)
	@{ sha256sum $(eco2_rtl) flow/synth.tcl flow/abc.script; echo "$(PARAMS) $(CLOCK_PS) $(top)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2)/1_synth.v $(ECO2)/1_synth.roles &: $(ECO2)/stamps/1_synth.hash $(ECO2)/kit/.done
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	CZC_OUT=$(ECO2) CZC_KIT=$(ECO2)/kit CZC_FILES="$(eco2_rtl)" yosys -c flow/synth.tcl > $(ECO2)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO2)/logs/1_synth.log; exit 1; }
	@grep -E "^ +[0-9]+ +\S+ +cells$$|Chip area" $(ECO2)/reports/synth_stat.txt

.PHONY: eco2-synth
eco2-synth: $(ECO2)/1_synth.v

# The ECO stage on the base's final database (flow/eco2.tcl): the spare
# connections of eco/eco2/connections.tsv, routed, to the final database, DEF,
# netlist and SPEF. The base's stamp stands for its database. Scan chains
# and the floorplan report are the base's, since no cell changes.
ECO2_BASE ?= build/czc
eco2_stage_inputs := $(ECO2_BASE)/stamps/6_final.hash eco/eco2/connections.tsv flow/eco2.tcl flow/common.tcl \
  flow/clocks.tcl flow/extract.tcl flow/report_cells.tcl constraints/czc_func.sdc

$(ECO2)/stamps/6_final.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(eco2_stage_inputs); echo "$(THREADS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2)/6_final.odb: $(ECO2)/stamps/6_final.hash $(ECO2_BASE)/6_final.odb $(ECO2)/kit/.done
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	cp $(ECO2_BASE)/reports/floorplan.txt $(ECO2_BASE)/reports/scan_chains.txt $(ECO2)/reports/
	CZC_STAGE=eco2 CZC_OUT=$(ECO2) CZC_KIT=$(ECO2)/kit CZC_ECO_BASE=$(ECO2_BASE) CZC_ECO_TABLE=eco/eco2/connections.tsv \
	  openroad -no_init -exit -threads $(THREADS) flow/eco2.tcl > $(ECO2)/logs/eco2.log 2>&1 \
	  || { tail -30 $(ECO2)/logs/eco2.log; exit 1; }
	@grep -hE "^(eco2|cells|[0-9_a-z]+: WNS|hold )" $(ECO2)/logs/eco2.log || true

.PHONY: eco2
eco2: $(ECO2)/6_final.odb

# The ECO stage must stop, before it routes, on a used spare moved by one
# site and on a tie net that its module's TIELO cell does not drive
.PHONY: eco2-fault
eco2-fault: $(ECO2)/kit/.done
	@mkdir -p $(ECO2)/fault/logs $(ECO2)/fault/reports
	! CZC_STAGE=eco2 CZC_OUT=$(ECO2)/fault CZC_KIT=$(ECO2)/kit CZC_ECO_BASE=$(ECO2_BASE) CZC_ECO_TABLE=eco/eco2/connections.tsv \
	  CZC_ECO_FAULT=move openroad -no_init -exit -threads $(THREADS) flow/eco2.tcl > $(ECO2)/fault/logs/eco2.log 2>&1
	grep -q "^eco2: cells added 0, removed 0, moved 1, resized 0" $(ECO2)/fault/logs/eco2.log
	grep -q "a metal change must leave every cell as it is" $(ECO2)/fault/logs/eco2.log
	! grep -q "DRT-" $(ECO2)/fault/logs/eco2.log
	@grep -E "^eco2: cells|every cell as it is" $(ECO2)/fault/logs/eco2.log

# ECO 2's sign-off: the signoff command on its own configuration, and the own
# checks that apply to a metal change. The clock tree's database, the cell
# growth from placement and the floorplan fault targets are the base's,
# checked by make signoff.
.PHONY: signoff-eco2
signoff-eco2: eco2-src $(ECO2)/1_synth.v $(ECO2)/6_final.odb
	$(MAKE) gds views OUT=$(ECO2)
	status=0; \
	signoff run signoff/czc_eco2.toml -j $(SIGNOFF_JOBS) --out build/signoff/czc_eco2 $(SIGNOFF_ARGS) || status=1; \
	tests/scan/run.sh $(ECO2)/6_final.odb || status=1; \
	$(MAKE) clock-report OUT=$(ECO2) CLOCK_ODB=$(ECO2)/6_final.odb || status=1; \
	CZC_SPARES_USED=$(ECO2)/spares_used.txt $(MAKE) check-floorplan OUT=$(ECO2) CHECK_ODB=$(ECO2)/6_final.odb || status=1; \
	$(MAKE) abutment OUT=$(ECO2) || status=1; \
	$(MAKE) model-check OUT=$(ECO2) || status=1; \
	$(MAKE) targets OUT=$(ECO2) || status=1; \
	$(MAKE) power-breakdown OUT=$(ECO2) POWER_SIGNOFF=build/signoff/czc_eco2 || status=1; \
	$(MAKE) eco2-masks || status=1; \
	$(MAKE) eco2-masks-fault || status=1; \
	$(MAKE) eco2-fault || status=1; \
	$(ECO2_SRC)/tests/fourstate/run.sh || status=1; \
	$(ECO2_SRC)/tests/chain/run.sh || status=1; \
	$(ECO2_SRC)/tests/registers/run.sh || status=1; \
	exit $$status

# Masks that ECO 2 costs: release 1.3's and the ECO's GDS compared layer by
# layer. Only the layers that the frozen table leaves open may differ, and the
# LEF abstract must be release 1.3's byte for byte.
ECO2_OPEN_LAYERS := M1,M2,M3,M4,M5,M6,V1,V2,V3,V4,V5
PYTHON_EXE ?= python3
.PHONY: eco2-masks eco2-masks-fault
eco2-masks: $(ECO2)/6_final.gds
	@mkdir -p $(ECO2)/reports $(ECO2)/logs
	$(PYTHON_EXE) flow/gds_xor.py --base $(ECO2_BASE)/6_final.gds --change $(ECO2)/6_final.gds \
	  --layers $(platform)/KLayout/asap7.lyp --allowed $(ECO2_OPEN_LAYERS) \
	  --report $(ECO2)/reports/gds_xor.txt --shapes $(ECO2)/reports/gds_xor_shapes.txt > $(ECO2)/logs/gds_xor.log 2>&1 \
	  || { tail -20 $(ECO2)/logs/gds_xor.log; exit 1; }
	@grep -E "^(instances|layers that differ|PASS)" $(ECO2)/logs/gds_xor.log
	cmp $(ECO2_BASE)/views/czc.lef $(ECO2)/views/czc.lef
	@echo "LEF equal to release 1.3's"

# The comparison must fail when a layer that differs is not open
eco2-masks-fault: $(ECO2)/6_final.gds
	@mkdir -p $(ECO2)/logs
	! $(PYTHON_EXE) flow/gds_xor.py --base $(ECO2_BASE)/6_final.gds --change $(ECO2)/6_final.gds \
	  --layers $(platform)/KLayout/asap7.lyp --allowed M1,V1 --report $(ECO2)/reports/gds_xor_fault.txt \
	  > $(ECO2)/logs/gds_xor_fault.log 2>&1
	grep -q "^FAIL layers outside .* differ: .*M2" $(ECO2)/logs/gds_xor_fault.log
	! $(PYTHON_EXE) flow/gds_xor.py --base $(ECO2)/6_final.gds --change $(ECO2)/6_final.gds \
	  --layers $(platform)/KLayout/asap7.lyp --allowed $(ECO2_OPEN_LAYERS) --report $(ECO2)/reports/gds_xor_same.txt \
	  > $(ECO2)/logs/gds_xor_same.log 2>&1
	grep -q "^FAIL no layer differs" $(ECO2)/logs/gds_xor_same.log
	@grep -h "^FAIL" $(ECO2)/logs/gds_xor_fault.log $(ECO2)/logs/gds_xor_same.log

# The patched copy's model tests, then sign-off's lock, design, bench, coverage
# and mutant checks on the ECO 2 configuration, whose extra benches hold the
# late_sync run
.PHONY: bench-eco2 tests-eco2
bench-eco2: eco2-src
	cd $(ECO2_SRC) && python3 -m pytest -q -p no:cacheprovider model/
	signoff run signoff/czc_eco2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench_eco2

# The chain, four-state and register-level benches of the patched copy
tests-eco2: eco2-src
	status=0; \
	$(ECO2_SRC)/tests/chain/run.sh || status=1; \
	$(ECO2_SRC)/tests/fourstate/run.sh || status=1; \
	$(ECO2_SRC)/tests/registers/run.sh || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# ECO 3: the slots in use and the holding registers' load, in metal on
# release 1.4's final database
#
# make eco3-src applies the patches in eco/eco3 to a copy of the sources
# under $(ECO3_SRC), on top of ECO 2's, and its constraints patch to a copy
# of constraints/ in $(ECO3_SDC). The ECO's stage, sign-off, views and
# hand-off read that copy's constraints. constraints/ stays release 1.3's,
# which release 1.3's stages read.
# ---------------------------------------------------------------------------

eco3_patches := $(sort $(wildcard eco/eco3/*.patch))
eco3_inputs := $(eco2_inputs) $(eco3_patches) $(wildcard constraints/*.sdc)

.PHONY: eco3-src
eco3-src: $(ECO3_SRC)/design.json

$(ECO3_SRC)/stamp.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco3_inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_SRC)/design.json: $(ECO3_SRC)/stamp.hash
	rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $(ECO3_SRC)/tests $(ECO3_SRC)/constraints
	mkdir -p $(ECO3_SRC)/tests
	cp -r rtl tb model constraints $(ECO3_SRC)/
	cp -r tests/gen_cases.py tests/models tests/fourstate tests/chain tests/registers tests/mutants $(ECO3_SRC)/tests/
	cp design.json $(ECO3_SRC)/design.json.new
	for patch in $(eco2_patches) $(eco3_patches); do patch -s -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cd $(ECO3_SRC) && python3 tests/gen_cases.py > /dev/null
	python3 eco/eco2/copy_design.py $(ECO3_SRC)
	mv $(ECO3_SRC)/design.json.new $@

# A fabric reset must not reach the holding registers' clock gate enable or
# their inputs through logic (flow/check_hold_load.py), on the copy's RTL, or
# on a netlist with HOLD_NETLIST=FILE. The fault run is release 1.4's RTL,
# whose gate enable is hold_load & ~hresetn, and it must fail there.
HOLD_NETLIST ?=
.PHONY: hold-load hold-load-fault
hold-load: eco3-src
	@mkdir -p build/eco3/logs
	python3 flow/check_hold_load.py $(if $(HOLD_NETLIST),--netlist $(HOLD_NETLIST),--design $(ECO3_SRC)/design.json) \
	  | tee build/eco3/logs/hold_load.log

hold-load-fault: eco2-src
	@mkdir -p build/eco3/logs
	! python3 flow/check_hold_load.py --design $(ECO2_SRC)/design.json > build/eco3/logs/hold_load_fault.log 2>&1
	grep -q "^FAIL hresetn reaches u_fabric.u_hold_gate.u_icg port ENA through logic" build/eco3/logs/hold_load_fault.log
	@cat build/eco3/logs/hold_load_fault.log

# The copy's model tests, then sign-off's lock, design, bench, coverage and
# mutant checks on the ECO 3 configuration, whose extra benches hold the
# start_edge run
.PHONY: bench-eco3 tests-eco3
bench-eco3: eco3-src
	cd $(ECO3_SRC) && python3 -m pytest -q -p no:cacheprovider model/
	signoff run signoff/czc_eco3.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench_eco3

# The start_edge run on release 1.4's RTL must fail, since a write to a free
# luminance slot taken on the start edge is refused there
.PHONY: start-edge-fault
start-edge-fault: eco2-src eco3-src
	@mkdir -p build/eco3/fault
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module czc_tb -Mdir build/eco3/fault/obj -o czc_tb \
	  $(ECO2_SRC)/rtl/*.sv $(ECO3_SRC)/tests/models/*.sv $(ECO3_SRC)/tests/models/*.v $(ECO3_SRC)/tb/czc_tb_driver.sv \
	  $(ECO3_SRC)/tb/czc_tb.sv > build/eco3/fault/build.log 2>&1 || { tail -20 build/eco3/fault/build.log; exit 1; }
	build/eco3/fault/obj/czc_tb +test=start_edge +seed=16 > build/eco3/fault/start_edge.log 2>&1 || true
	! grep -q "^BENCH PASS" build/eco3/fault/start_edge.log
	grep -q "^BENCH FAIL command write .*: got ERROR, expected OKAY" build/eco3/fault/start_edge.log
	@grep -E "^timed write .*E\+0\)|^BENCH FAIL" build/eco3/fault/start_edge.log

# The copy's chain, four-state and register-level benches, the hold load check
# and the fault runs of both checks
tests-eco3: eco3-src
	status=0; \
	$(ECO3_SRC)/tests/chain/run.sh || status=1; \
	$(ECO3_SRC)/tests/fourstate/run.sh || status=1; \
	$(ECO3_SRC)/tests/registers/run.sh || status=1; \
	$(MAKE) hold-load || status=1; \
	$(MAKE) hold-load-fault || status=1; \
	$(MAKE) start-edge-fault || status=1; \
	exit $$status


$(ECO3_SDC)/czc_func.sdc $(ECO3_SDC)/czc_shift.sdc: $(ECO3_SRC)/design.json

# Synthesis of the patched copy with the base's script and settings, for
# sign-off's equivalence check only
eco3_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_SRC)/design.json"))["files"]))' 2>/dev/null)

$(ECO3)/stamps/1_synth.hash: FORCE $(ECO3_SRC)/design.json
	@mkdir -p $(@D)
	@{ sha256sum $(eco3_rtl) flow/synth.tcl flow/abc.script; echo "$(PARAMS) $(CLOCK_PS) $(top)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3)/1_synth.v $(ECO3)/1_synth.roles &: $(ECO3)/stamps/1_synth.hash $(ECO3)/kit/.done
	@mkdir -p $(ECO3)/logs $(ECO3)/reports
	CZC_OUT=$(ECO3) CZC_KIT=$(ECO3)/kit CZC_FILES="$(eco3_rtl)" yosys -c flow/synth.tcl > $(ECO3)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO3)/logs/1_synth.log; exit 1; }
	@grep -E "^ +[0-9]+ +\S+ +cells$$|Chip area" $(ECO3)/reports/synth_stat.txt

.PHONY: eco3-synth
eco3-synth: $(ECO3)/1_synth.v

# The ECO stage on release 1.4's final database (flow/eco3.tcl): the spare
# connections of eco/eco3/connections.tsv, routed, to the final database,
# DEF, netlist and SPEF, timed with the patched copy's constraints. Release
# 1.4's stamp stands for its database.
ECO3_BASE ?= $(ECO2)
eco3_stage_inputs := $(ECO3_BASE)/stamps/6_final.hash eco/eco3/connections.tsv flow/eco3.tcl flow/common.tcl \
  flow/clocks.tcl flow/extract.tcl flow/report_cells.tcl $(ECO3_SDC)/czc_func.sdc
eco3_run = CZC_STAGE=eco3 CZC_KIT=$(ECO3)/kit CZC_ECO_BASE=$(ECO3_BASE) CZC_ECO_TABLE=eco/eco3/connections.tsv \
  CZC_SDC=$(ECO3_SDC) openroad -no_init -exit -threads $(THREADS) flow/eco3.tcl

$(ECO3)/stamps/6_final.hash: FORCE $(ECO3_SDC)/czc_func.sdc
	@mkdir -p $(@D)
	@{ sha256sum $(eco3_stage_inputs); echo "$(THREADS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3)/6_final.odb: $(ECO3)/stamps/6_final.hash $(ECO3_BASE)/6_final.odb $(ECO3)/kit/.done
	@mkdir -p $(ECO3)/logs $(ECO3)/reports
	cp $(ECO3_BASE)/reports/floorplan.txt $(ECO3_BASE)/reports/scan_chains.txt $(ECO3)/reports/
	CZC_OUT=$(ECO3) $(eco3_run) > $(ECO3)/logs/eco3.log 2>&1 || { tail -30 $(ECO3)/logs/eco3.log; exit 1; }
	@grep -hE "^(eco3|cells|[0-9_a-z]+: WNS|hold )" $(ECO3)/logs/eco3.log || true

.PHONY: eco3
eco3: $(ECO3)/6_final.odb

# The ECO stage must stop, before it routes, on a used spare moved by one
# site and on a tie net that its module's TIELO cell does not drive
.PHONY: eco3-fault
eco3-fault: $(ECO3)/kit/.done $(ECO3_SDC)/czc_func.sdc
	@mkdir -p $(ECO3)/fault/logs $(ECO3)/fault/reports
	! CZC_OUT=$(ECO3)/fault CZC_ECO_FAULT=move $(eco3_run) > $(ECO3)/fault/logs/eco3.log 2>&1
	grep -q "^eco3: cells added 0, removed 0, moved 1, resized 0" $(ECO3)/fault/logs/eco3.log
	grep -q "a metal change must leave every cell as it is" $(ECO3)/fault/logs/eco3.log
	! grep -q "DRT-" $(ECO3)/fault/logs/eco3.log
	@grep -E "^eco3: cells|every cell as it is" $(ECO3)/fault/logs/eco3.log
	! CZC_OUT=$(ECO3)/fault CZC_ECO_FAULT=tie $(eco3_run) > $(ECO3)/fault/logs/eco3_tie.log 2>&1
	grep -q "spare_13_tie is not driven by a TIELO cell spare_13_low" $(ECO3)/fault/logs/eco3_tie.log
	! grep -q "DRT-" $(ECO3)/fault/logs/eco3_tie.log
	@grep -h "not driven by a TIELO" $(ECO3)/fault/logs/eco3_tie.log

# ECO 3's sign-off: the signoff command on its own configuration, and the own
# checks that apply to a metal change, the hold load check on the final
# netlist among them. The floorplan check takes the spares of both ECOs as
# used. The clock tree's database, the cell growth from placement
# and the floorplan fault targets are release 1.3's, checked by signoff-base.
.PHONY: signoff-eco3
signoff-eco3: $(ECO3_SRC)/design.json $(ECO3)/1_synth.v $(ECO3)/6_final.odb
	$(MAKE) gds views OUT=$(ECO3) CZC_SDC=$(ECO3_SDC)
	status=0; \
	signoff run signoff/czc_eco3.toml -j $(SIGNOFF_JOBS) --out build/signoff/czc_eco3 $(SIGNOFF_ARGS) || status=1; \
	tests/scan/run.sh $(ECO3)/6_final.odb || status=1; \
	$(MAKE) clock-report OUT=$(ECO3) CLOCK_ODB=$(ECO3)/6_final.odb CZC_SDC=$(ECO3_SDC) || status=1; \
	CZC_SPARES_USED=$(ECO3)/spares_used.txt $(MAKE) check-floorplan OUT=$(ECO3) CHECK_ODB=$(ECO3)/6_final.odb || status=1; \
	$(MAKE) abutment OUT=$(ECO3) || status=1; \
	$(MAKE) model-check OUT=$(ECO3) || status=1; \
	$(MAKE) targets OUT=$(ECO3) || status=1; \
	$(MAKE) power-breakdown OUT=$(ECO3) POWER_SIGNOFF=build/signoff/czc_eco3 || status=1; \
	$(MAKE) eco3-masks || status=1; \
	$(MAKE) eco3-masks-fault || status=1; \
	$(MAKE) eco3-fault || status=1; \
	$(ECO3_SRC)/tests/fourstate/run.sh || status=1; \
	$(ECO3_SRC)/tests/chain/run.sh || status=1; \
	$(ECO3_SRC)/tests/registers/run.sh || status=1; \
	$(MAKE) hold-load HOLD_NETLIST=$(ECO3)/6_final.v || status=1; \
	exit $$status

# Masks that ECO 3 costs: release 1.4's and the ECO's GDS compared layer by
# layer. Only the layers that the frozen table leaves open may differ, and the
# LEF abstract must be release 1.4's byte for byte.
ECO3_OPEN_LAYERS := M1,M2,M3,M4,M5,M6,V1,V2,V3,V4,V5
.PHONY: eco3-masks eco3-masks-fault eco3-base-views
eco3-base-views:
	$(MAKE) gds OUT=$(ECO3_BASE)
	test -s $(ECO3_BASE)/views/czc.lef || $(MAKE) views OUT=$(ECO3_BASE)

eco3-masks: $(ECO3)/6_final.gds eco3-base-views
	@mkdir -p $(ECO3)/reports $(ECO3)/logs
	$(PYTHON_EXE) flow/gds_xor.py --base $(ECO3_BASE)/6_final.gds --change $(ECO3)/6_final.gds \
	  --layers $(platform)/KLayout/asap7.lyp --allowed $(ECO3_OPEN_LAYERS) \
	  --report $(ECO3)/reports/gds_xor.txt --shapes $(ECO3)/reports/gds_xor_shapes.txt > $(ECO3)/logs/gds_xor.log 2>&1 \
	  || { tail -20 $(ECO3)/logs/gds_xor.log; exit 1; }
	@grep -E "^(instances|layers that differ|PASS)" $(ECO3)/logs/gds_xor.log
	cmp $(ECO3_BASE)/views/czc.lef $(ECO3)/views/czc.lef
	@echo "LEF equal to release 1.4's"

# The comparison must fail when a layer that differs is not open
eco3-masks-fault: $(ECO3)/6_final.gds eco3-base-views
	@mkdir -p $(ECO3)/logs
	! $(PYTHON_EXE) flow/gds_xor.py --base $(ECO3_BASE)/6_final.gds --change $(ECO3)/6_final.gds \
	  --layers $(platform)/KLayout/asap7.lyp --allowed M1,V1 --report $(ECO3)/reports/gds_xor_fault.txt \
	  > $(ECO3)/logs/gds_xor_fault.log 2>&1
	grep -q "^FAIL layers outside .* differ: .*M2" $(ECO3)/logs/gds_xor_fault.log
	! $(PYTHON_EXE) flow/gds_xor.py --base $(ECO3)/6_final.gds --change $(ECO3)/6_final.gds \
	  --layers $(platform)/KLayout/asap7.lyp --allowed $(ECO3_OPEN_LAYERS) --report $(ECO3)/reports/gds_xor_same.txt \
	  > $(ECO3)/logs/gds_xor_same.log 2>&1
	grep -q "^FAIL no layer differs" $(ECO3)/logs/gds_xor_same.log
	@grep -h "^FAIL" $(ECO3)/logs/gds_xor_fault.log $(ECO3)/logs/gds_xor_same.log
