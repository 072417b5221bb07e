# Chatham-RXB build

LEVEL ?= rxb_bank
SHELL := /bin/bash

include tools/tools.mk
-include models/model.mk
-include tools/ci.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

BUILD := build/$(LEVEL)
FLOW := flow/$(LEVEL)
export RESULTS := $(abspath $(BUILD))
export REPORTS := $(abspath $(BUILD)/reports)
export SDC_FILE := $(abspath constraints/$(LEVEL).sdc)
LOGS := $(BUILD)/logs

# RTL of each level
RTL_rxb_bank := rtl/rxb_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
RTL_rxb_top := rtl/rxb_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
RTL ?= $(RTL_$(LEVEL))

# Slow-corner libraries for synthesis, macros last
VTS := RVT LVT
CELL_GROUPS := SEQ INVBUF SIMPLE AO OA
SLOW_LIBS := $(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),\
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC* DFFHQx4* DHL* DLL* DFFL*

# The top's own registers are gated by their enables, so that its clock stops with the link idle; the
# partitions are gated whole at the top
CLOCK_GATE_rxb_top := ICGx5_ASAP7_75t_R

# The top takes the bank partition as a black box with its abstract
export BANK_VIEWS ?= build/rxb_bank/views
BLACKBOX_rxb_top := rxb_bank
VIEW_LIBS_rxb_top := $(wildcard $(BANK_VIEWS)/rxb_bank_SS.lib)
VIEW_LEFS_rxb_top := $(wildcard $(BANK_VIEWS)/rxb_bank.lef)
VIEW_GDS_rxb_top := $(wildcard $(BANK_VIEWS)/../6_final.gds)
INPUTS_rxb_top_3_2_scan_stitch := $(BANK_VIEWS)/../synth.v
INPUTS_rxb_top_5_2_hold := $(wildcard $(BANK_VIEWS)/rxb_bank_FF.lib) flow/rxb_top/clock_balance.tcl
INPUTS_rxb_top_5_route := flow/rxb_top/slew.tcl
INPUTS_rxb_top_5_3_eco := flow/rxb_top/slew.tcl
INPUTS_rxb_top_5_4_trim := $(wildcard $(BANK_VIEWS)/rxb_bank_FF.lib) flow/rxb_top/clock_balance.tcl
INPUTS_rxb_top_5_5_setup := $(wildcard $(BANK_VIEWS)/rxb_bank_FF.lib) flow/rxb_top/slew.tcl

# Layout stages of each level, in order
STAGES_rxb_bank := 2_1_floorplan 2_2_scan_swap 2_3_pins 2_4_pdn 3_1_gplace 3_2_scan_stitch 3_3_place \
  4_cts 5_route 5_2_hold 6_final
STAGES_rxb_top := 2_1_floorplan 2_2_scan_swap 2_3_pins 2_4_pdn 3_1_gplace 3_2_scan_stitch 3_3_place 4_cts \
  5_route 5_2_hold 5_3_eco 5_4_trim 5_5_setup 6_final
STAGES := $(STAGES_$(LEVEL))
SCRIPT_2_1_floorplan := floorplan.tcl
SCRIPT_2_2_scan_swap := scan_swap.tcl
SCRIPT_2_3_pins := pins.tcl
SCRIPT_2_4_pdn := pdn.tcl
SCRIPT_3_1_gplace := gplace.tcl
SCRIPT_3_2_scan_stitch := scan_stitch.tcl
SCRIPT_3_3_place := place.tcl
SCRIPT_4_cts := cts.tcl
SCRIPT_5_route := route.tcl
SCRIPT_5_2_hold := hold_eco.tcl
SCRIPT_5_3_eco := eco.tcl
SCRIPT_5_4_trim := trim.tcl
SCRIPT_5_5_setup := setup_eco.tcl
SCRIPT_6_final := final.tcl

# Each stage's key is a hash of its inputs and of the key of the stage before it. A stage runs again
# only when its key changes, so an edit restarts the flow at the first stage that reads the edited file.
.PHONY: all synth floorplan place cts route final gds ci-flow netlist views picture clock-report check-floorplan early signoff \
  own-checks own-check-cases flat-timing-cases bench-vc12 \
  clean-level FORCE
all: gds

define hash_key
	@mkdir -p $(dir $@)
	@new=$@.$$$$; cat $(filter-out FORCE,$^) | sha256sum | cut -d' ' -f1 > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "key changed: $@"; fi
endef

# Synthesis
$(BUILD)/synth.key: $(RTL) constraints/$(LEVEL).sdc $(SYNTH_SCRIPT) tools/tools.mk $(VIEW_LIBS_$(LEVEL)) \
  $(VIEW_LEFS_$(LEVEL)) FORCE
	$(hash_key)

$(BUILD)/synth.done: $(BUILD)/synth.key
	@mkdir -p $(LOGS)
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(RESULTS)/synth.v SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FILE) \
	  SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(VIEW_LIBS_$(LEVEL))" SYNTH_LEFS="$(SYNTH_LEFS) $(VIEW_LEFS_$(LEVEL))" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOX="$(BLACKBOX_$(LEVEL))" SYNTH_CLOCK_GATE="$(CLOCK_GATE_$(LEVEL))" \
	  $(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $< $@

synth: $(BUILD)/synth.done

# Layout stages
define stage_rule
$(BUILD)/$(1).key: $(FLOW)/$(SCRIPT_$(1)) $(FLOW)/settings.tcl constraints/$(LEVEL).sdc tools/tools.mk \
  $(VIEW_LIBS_$(LEVEL)) $(VIEW_LEFS_$(LEVEL)) $(INPUTS_$(LEVEL)_$(1)) $(BUILD)/$(2).done FORCE
	$$(hash_key)

$(BUILD)/$(1).done: $(BUILD)/$(1).key
	@mkdir -p $(LOGS) $(REPORTS)
	$$(PNR_RUN) -log $(LOGS)/$(1).log $(FLOW)/$(SCRIPT_$(1))
	cp $$< $$@
endef
$(foreach i,$(shell seq $(words $(STAGES))),\
  $(eval $(call stage_rule,$(word $(i),$(STAGES)),$(word $(i),synth $(STAGES)))))

stage_done = $(BUILD)/$(1).done
floorplan: $(call stage_done,2_4_pdn)
place: $(call stage_done,3_3_place)
cts: $(call stage_done,4_cts)
route: $(call stage_done,5_route)
final: $(call stage_done,6_final)

# Netlist of a stage, by default the last one that CI runs, for the equivalence proof
NETLIST_STAGE ?= 3_3_place
$(BUILD)/$(NETLIST_STAGE).v: $(BUILD)/$(NETLIST_STAGE).done scripts/write_netlist.tcl
	@mkdir -p $(LOGS)
	NETLIST_LEVEL=$(LEVEL) NETLIST_STAGE=$(NETLIST_STAGE) NETLIST_OUT=$(RESULTS)/$(NETLIST_STAGE).v \
	  $(PNR_RUN) -log $(LOGS)/$(NETLIST_STAGE)_netlist.log scripts/write_netlist.tcl

netlist: $(BUILD)/$(NETLIST_STAGE).v

# Continuous integration: the bank through global placement, scan stitching and legalization, then the
# floorplan check and the placed netlist
ci-flow:
	$(MAKE) LEVEL=rxb_bank place
	$(MAKE) LEVEL=rxb_bank check-floorplan
	$(MAKE) LEVEL=rxb_bank netlist

check-floorplan: $(BUILD)/3_3_place.done
	$(VIEWER) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  2>&1 | tee $(LOGS)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Early sign-off of the placed design
early: $(BUILD)/3_3_place.done
	$(SIGNOFF) run signoff/$(LEVEL).toml -j 4 --out $(BUILD)/signoff_early --early $(BUILD)/3_3_place.def

# Layout picture
picture: $(BUILD)/3_3_place.done
	PICTURE_DEF=$(RESULTS)/3_3_place.def PICTURE_OUT=$(RESULTS)/$(LEVEL)_place.png \
	  PICTURE_LEFS="$(abspath $(VIEW_LEFS_$(LEVEL)))" \
	  $(VIEWER_RUN) scripts/picture.tcl

# GDS of the final layout, merged by KLayout. Its technology file is written at run time with full
# LEF paths, because KLayout reads them relative to the DEF and would drop the vias, and it reads no
# other LEF from the DEF's folder, where the top keeps its run-time copy of the partition abstract. The
# top takes in the partition's own GDS.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_LEFS := $(SYNTH_LEFS) $(abspath $(VIEW_LEFS_$(LEVEL)))
$(BUILD)/6_final.gds: $(BUILD)/6_final.done $(VIEW_GDS_$(LEVEL))
	sed 's#<lef-files>.*</lef-files>#<read-lef-with-def>false</read-lef-with-def>$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)#' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(RESULTS)/6_final.def -rd in_files="$(CELL_GDS) $(VIEW_GDS_$(LEVEL))" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(RESULTS)/6_final.gds -rd tech_file=$(RESULTS)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log; test $${PIPESTATUS[0]} -eq 0

gds: $(BUILD)/6_final.gds

# Clock arrivals of the top's tree against the partitions' views, estimated at the tree stage and routed,
# the routed ones at the slow and at the fast corner
clock-report: $(BUILD)/6_final.done
	CLOCK_DB=$(RESULTS)/4_cts.odb $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log; \
	  test $${PIPESTATUS[0]} -eq 0
	CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef $(PNR_RUN) scripts/clock_report.tcl 2>&1 | \
	  tee $(LOGS)/clock_report_final.log; test $${PIPESTATUS[0]} -eq 0
	CORNER=FF CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef $(PNR_RUN) scripts/clock_report.tcl \
	  2>&1 | tee $(LOGS)/clock_report_final_FF.log; test $${PIPESTATUS[0]} -eq 0

# Abstract for the level above: LEF and one Liberty file per corner
VIEW_STAGE ?= 6_final
views: $(BUILD)/$(VIEW_STAGE).done
	for corner in SS TT FF; do \
	  VIEW_STAGE=$(VIEW_STAGE) CORNER=$$corner SDC_NO_DRIVERS=1 \
	    $(PNR_RUN) -log $(LOGS)/views_$$corner.log $(FLOW)/views.tcl || exit 1; \
	done

clean-level:
	rm -rf $(BUILD)

FORCE:

# Whole rebuild and sign-off of both levels: the partition to GDS and views, its sign-off, the top to GDS,
# its sign-off, then the project's own checks (flat timing in every mode and corner and on its bad cases,
# clock report, four-state reset run, floorplan check). Each sign-off writes to its own folder.
# SIGNOFF_FLAGS passes --record, or --release in a run after a recorded one, to both sign-off runs (the
# command takes the two in separate runs only). The top is built while the partition's sign-off runs, and
# the top's sign-off starts once that has ended, since it reads the partition's verdict. Every step runs,
# and the target fails at the end if any step failed.
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) --no-print-directory LEVEL=rxb_bank gds views
	failed=0; \
	$(SIGNOFF) run signoff/rxb_bank.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rxb_bank > $(SIGNOFF_OUT).rxb_bank.log 2>&1 & \
	bank=$$!; \
	$(MAKE) --no-print-directory LEVEL=rxb_top gds || failed=1; \
	wait $$bank || failed=1; \
	tail -n 40 $(SIGNOFF_OUT).rxb_bank.log; \
	test $$failed -eq 0 -o -f build/rxb_top/6_final.gds || exit 1; \
	$(SIGNOFF) run signoff/rxb_top.toml -j 12 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rxb_top || failed=1; \
	for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner TOP_SIGNOFF=$(SIGNOFF_OUT)/rxb_top BANK_SIGNOFF=$(SIGNOFF_OUT)/rxb_bank \
	    $(PNR_RUN) scripts/flat_timing.tcl || failed=1; \
	done; done; \
	$(MAKE) --no-print-directory flat-timing-cases || failed=1; \
	$(MAKE) --no-print-directory LEVEL=rxb_top clock-report || failed=1; \
	$(MAKE) --no-print-directory LEVEL=rxb_bank check-floorplan || failed=1; \
	tools/fourstate.sh || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	if [ $$failed -ne 0 ]; then echo "signoff: a step failed, see above"; exit 1; fi; \
	echo "signoff: every step passed"

# The project's own layout checks on the final results of both levels
own-checks:
	tools/scan_shift.sh rxb_bank
	tools/scan_shift.sh rxb_top
	python3 scripts/vt_share.py build/rxb_bank/6_final.def
	python3 scripts/vt_share.py build/rxb_top/6_final.def
	python3 scripts/channels.py build/rxb_top/6_final.def $(BANK_VIEWS)/rxb_bank.lef
	python3 scripts/ir_sum.py $(SIGNOFF_OUT)/rxb_bank/report.json $(SIGNOFF_OUT)/rxb_top/report.json
	tools/idle_power.sh

# Flat timing must fail on each bad case in tests/cases: one partition's clock pin held, so that its
# registers get no clock, and one output's delays taken off. It reads the sign-off folders of make signoff.
FLAT_CASES := flat_clock_held:get_no_clock flat_output_free:are_unconstrained
flat-timing-cases:
	@failed=0; \
	for entry in $(FLAT_CASES); do \
	  case=$${entry%%:*}; expect=$$(echo $${entry#*:} | tr _ ' '); \
	  output=$$(MODE=func CORNER=SS FLAT_EXTRA_SDC=tests/cases/$$case.sdc FLAT_REPORTS=build/flat_timing_cases/$$case \
	    TOP_SIGNOFF=$(SIGNOFF_OUT)/rxb_top BANK_SIGNOFF=$(SIGNOFF_OUT)/rxb_bank $(PNR_RUN) scripts/flat_timing.tcl 2>&1); \
	  status=$$?; line=$$(echo "$$output" | grep '^FLAT FAIL: ' | head -1); \
	  if [ $$status -eq 0 ]; then echo "cases: $$case.sdc passed, expected a failure"; failed=1; \
	  elif ! echo "$$line" | grep -q "$$expect"; then \
	    echo "cases: $$case.sdc stopped without its FAIL line ($$expect): $$line"; failed=1; \
	  else echo "cases: $$case.sdc fails as expected: $$line"; fi; \
	done; \
	test $$failed -eq 0

# The top testbench built at 12 VCs, for the cases that show only at the largest VC count: the last VC's
# grant in the send cycle and the round robin with 11 backlogged VCs, and the status and credit runs at that
# count. The sign-off's bench runs 6 VCs. A % in a run stands for a space between its arguments.
BENCH_VC12_RUNS := +test=creditedge +test=batchgrant +test=vcstatus +test=turns%+max_cycles=200000 \
  +test=slowready +test=config +test=reservestatus +test=portstatus
bench-vc12:
	@failed=0; \
	for run in $(BENCH_VC12_RUNS); do \
	  NUM_VC=12 tests/top/run_bench.sh $$(echo $$run | tr % ' ') < /dev/null || failed=1; \
	done; \
	test $$failed -eq 0

# Each own check must fail on its bad inputs in tests/cases
own-check-cases:
	@failed=0; \
	for case in "scripts/vt_share.py tests/cases/vt_slvt_heavy.def" \
	    "scripts/vt_share.py tests/cases/vt_short_section.def" \
	    "scripts/channels.py tests/cases/channels_wide.def tests/cases/channels_bank.lef" \
	    "scripts/channels.py tests/cases/channels_seven.def tests/cases/channels_bank.lef" \
	    "scripts/ir_sum.py tests/cases/ir_bank.json tests/cases/ir_top_over.json" \
	    "scripts/ir_sum.py tests/cases/ir_bank.json tests/cases/ir_top_unread.json" \
	    "scripts/ir_sum.py tests/cases/ir_bank.json tests/cases/ir_top_worst.json"; do \
	  if output=$$(python3 $$case 2>&1); then echo "cases: $$case passed, expected a failure"; failed=1; \
	  elif ! echo "$$output" | grep -q ': FAIL, '; then echo "cases: $$case stopped without its FAIL line"; failed=1; \
	  else echo "cases: $$case fails as expected: $$(echo "$$output" | grep ': FAIL, ' | head -1)"; fi; \
	done; \
	test $$failed -eq 0

# The equivalence proof must fail on each bad netlist in tests/cases: a copy of the partition's placed
# netlist edited by a case. A case names the exit of the checker that it expects, so that a netlist the
# checker can't read does not count as a failure found.
EQUIV_CASE_NETLIST = $(BUILD)/$(NETLIST_STAGE).v
.PHONY: equiv-cases
equiv-cases: $(EQUIV_CASE_NETLIST)
	@failed=0; \
	for case in tests/cases/equiv_*.sed; do \
	  dir=build/equiv/cases/$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$dir; mkdir -p $$dir; \
	  sed -f $$case $(EQUIV_CASE_NETLIST) > $$dir/netlist.v; \
	  if cmp -s $$dir/netlist.v $(EQUIV_CASE_NETLIST); then echo "cases: $$case changes nothing"; failed=1; continue; fi; \
	  echo "cases: proving $$case"; \
	  if output=$$(EQUIV_TOP=rxb_bank EQUIV_NETLIST=$$dir/netlist.v EQUIV_STAGES=$(BUILD)/stages EQUIV_WORK=$$dir/work \
	      EQUIV_WALL_S=900 EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" EQUIV_RTL="$(RTL_rxb_bank)" tools/equiv.sh 2>&1); then \
	    echo "cases: $$case passed, expected a failure"; failed=1; \
	  elif ! echo "$$output" | grep -q "^equiv: FAIL, $$expect "; then \
	    echo "cases: $$case stopped without its FAIL line ($$expect): $$(echo "$$output" | tail -1)"; failed=1; \
	  else echo "cases: $$case fails as expected: $$(echo "$$output" | grep '^equiv: FAIL, ' | head -1)"; fi; \
	done; \
	test $$failed -eq 0

# Hand-off views
# Each level's final layout is written to build/handoff/LEVEL as GDS, LEF, one Liberty file per corner, two
# netlists, its parasitics and an SDC per mode, and every view is then read back in a fresh session. The
# partition goes first, because the top's timing views are made with the partition's.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_ABSTRACT_rxb_bank := flow/rxb_bank/views.tcl
HANDOFF_GDS_rxb_top := $(HANDOFF)/rxb_bank/rxb_bank.gds
HANDOFF_BLOCKS_rxb_top := --block rxb_bank=8
.PHONY: handoff handoff-rxb_bank handoff-rxb_top handoff-read-rxb_bank handoff-read-rxb_top handoff-cases \
  handoff-boundary

handoff: handoff-rxb_top

handoff-rxb_top: handoff-rxb_bank

# Read one level's views at one corner and mode: level, folder, corner, mode, the partition's folder and the
# log. Every warning or error from the first hand-off file on fails the read, but for the messages listed with
# their reasons in HANDOFF_IGNORED.
HANDOFF_IGNORED ?= tools/handoff_ignored.txt
handoff_read = HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(2) CORNER=$(3) MODE=$(4) BANK_HANDOFF=$(5) \
  $(PNR_RUN) scripts/handoff/readback.tcl > $(6) 2>&1; \
  python3 scripts/handoff/judge_log.py $(6) "$(1) $(3) $(4)" --ignore $(HANDOFF_IGNORED)

# The timing views are written from the constraints without their driving cells, which the timing model
# would otherwise count into every arc. The netlists and the LEF come from the slow-corner session, but for a
# level with a views stage of its own, whose abstract is taken from that stage run on the final layout in the
# hand-off folder. The GDS is the final one with each cell taken over once from its own layout.
define handoff_level
handoff-$(1):
	@test -f build/$(1)/6_final.odb -a -f build/$(1)/6_final.gds || \
	  { echo "handoff $(1): FAIL, no final layout in build/$(1)"; exit 1; }
	@cmp -s build/$(1)/6_final.key build/$(1)/6_final.done && test build/$(1)/6_final.gds -nt build/$(1)/6_final.done || \
	  { echo "handoff $(1): FAIL, the final stage or its GDS in build/$(1) is older than its inputs"; exit 1; }
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/logs
	sed '/set_driving_cell/d' constraints/$(1).sdc > $(HANDOFF)/$(1)/logs/no_drivers.sdc
	! grep -q set_driving_cell $(HANDOFF)/$(1)/logs/no_drivers.sdc
	$(if $(HANDOFF_ABSTRACT_$(1)),mkdir -p $(HANDOFF)/$(1)/logs/abstract && \
	  ln -s $(abspath build/$(1)/6_final.odb) $(HANDOFF)/$(1)/logs/abstract/6_final.odb && \
	  RESULTS=$(abspath $(HANDOFF)/$(1)/logs/abstract) REPORTS=$(abspath $(HANDOFF)/$(1)/logs/abstract) \
	    SDC_FILE=$(abspath $(HANDOFF)/$(1)/logs/no_drivers.sdc) SIGNOFF_MODE=func CORNER=SS VIEW_STAGE=6_final \
	    $$(PNR_RUN) -log $(HANDOFF)/$(1)/logs/abstract.log $(HANDOFF_ABSTRACT_$(1)) && \
	  cp $(HANDOFF)/$(1)/logs/abstract/views/$(1).lef $(HANDOFF)/$(1)/$(1).lef)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF)/$(1) RESULTS=$(abspath build/$(1)) REPORTS=$(abspath $(HANDOFF)/$(1)/logs) \
	    SDC_FILE=$(abspath $(HANDOFF)/$(1)/logs/no_drivers.sdc) SIGNOFF_MODE=func CORNER=$$$$corner \
	    BANK_VIEWS=$(abspath $(HANDOFF)/rxb_bank) HANDOFF_WRITE_LEF=$(if $(HANDOFF_ABSTRACT_$(1)),0,1) \
	    $$(PNR_RUN) -log $(HANDOFF)/$(1)/logs/views_$$$$corner.log scripts/handoff/views.tcl || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF)/$(1) RESULTS=$(abspath build/$(1)) REPORTS=$(abspath $(HANDOFF)/$(1)/logs) \
	    SDC_FILE=$(abspath constraints/$(1).sdc) SIGNOFF_MODE=$$$$mode CORNER=SS BANK_VIEWS=$(abspath $(HANDOFF)/rxb_bank) \
	    $$(PNR_RUN) -log $(HANDOFF)/$(1)/logs/sdc_$$$$mode.log scripts/handoff/sdc.tcl || exit 1; \
	done
	python3 scripts/handoff/merge_gds.py build/$(1)/6_final.gds $(HANDOFF)/$(1)/$(1).gds --top $(1) \
	  --library $(CELL_GDS) $(HANDOFF_GDS_$(1))
	$$(MAKE) --no-print-directory handoff-read-$(1)

handoff-read-$(1):
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  $$(call handoff_read,$(1),$(HANDOFF)/$(1),$$$${corner},$$$${mode},$(HANDOFF)/rxb_bank,$(HANDOFF)/$(1)/logs/read_$$$${corner}_$$$${mode}.log) \
	    || failed=1; \
	done; done; \
	python3 scripts/handoff/gds_check.py $(HANDOFF)/$(1)/$(1).gds --top $(1) --lef $(HANDOFF)/$(1)/$(1).lef \
	  --netlist $(HANDOFF)/$(1)/$(1)_pg.v --allow-empty 'fakeram_256x(128|64)' \
	  --library $(CELL_GDS) $(HANDOFF_GDS_$(1)) $(HANDOFF_BLOCKS_$(1)) || failed=1; \
	test $$$$failed -eq 0
endef
$(foreach level,rxb_bank rxb_top,$(eval $(call handoff_level,$(level))))

# Each read-back must fail on its bad views in tests/cases: a copy of the partition's views with one file
# edited by a case, read alone or, where the case says so, under the top; a GDS whose top cell refers to a cell
# that it lacks; and a GDS whose cell differs from the kit's cell of that name
handoff-cases:
	@test -f $(HANDOFF)/rxb_bank/rxb_bank.lef || { echo "cases: FAIL, no views in $(HANDOFF)/rxb_bank"; exit 1; }
	@failed=0; \
	for case in tests/cases/handoff_*.sed; do \
	  dir=$(HANDOFF)/cases/$$(basename $$case .sed); \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  level=$$(sed -n 's/^# read: //p' $$case); \
	  rm -rf $$dir; mkdir -p $$dir/logs; \
	  for view in $(HANDOFF)/rxb_bank/rxb_bank*; do ln -s $$PWD/$$view $$dir/; done; \
	  cp $(HANDOFF)/rxb_bank/logs/slack_*.txt $$dir/logs/; \
	  rm -f $$dir/$$file; sed -f $$case $(HANDOFF)/rxb_bank/$$file > $$dir/$$file; \
	  if cmp -s $$dir/$$file $(HANDOFF)/rxb_bank/$$file; then echo "cases: $$case changes nothing"; failed=1; continue; fi; \
	  corner=SS; mode=func; views=$$dir; \
	  case $$file in *_TT.lib) corner=TT;; *_FF.lib) corner=FF;; *_shift.sdc) mode=shift;; esac; \
	  if [ "$$level" = rxb_top ]; then views=$(HANDOFF)/rxb_top; else level=rxb_bank; fi; \
	  if [ ! -f $$views/$$level.v ]; then echo "cases: $$case has no views of $$level to read"; failed=1; continue; fi; \
	  if output=$$($(call handoff_read,$${level},$${views},$${corner},$${mode},$${dir},$${dir}/logs/read.log) 2>&1); then \
	    echo "cases: $$case passed, expected a failure"; failed=1; \
	  elif ! echo "$$output" | grep -q ': FAIL, '; then echo "cases: $$case stopped without its FAIL line"; failed=1; \
	  else echo "cases: $$case fails as expected: $$(echo "$$output" | grep ': FAIL, ' | head -1)"; fi; \
	done; \
	for case in "scripts/handoff/gds_check.py tests/cases/handoff_gds_unresolved.txt --top rxb_bank \
	      --lef $(HANDOFF)/rxb_bank/rxb_bank.lef --netlist $(HANDOFF)/rxb_bank/rxb_bank_pg.v" \
	    "scripts/handoff/merge_gds.py tests/cases/handoff_gds_other_cell.txt $(HANDOFF)/cases/other_cell.gds \
	      --top rxb_bank --library $(CELL_GDS)"; do \
	  if output=$$(python3 $$case 2>&1); then echo "cases: $$case passed, expected a failure"; failed=1; \
	  elif ! echo "$$output" | grep -q ': FAIL, '; then echo "cases: $$case stopped without its FAIL line"; failed=1; \
	  else echo "cases: $$(echo $$case | cut -d' ' -f2) fails as expected: $$(echo "$$output" | grep ': FAIL, ' | head -1)"; fi; \
	done; \
	test $$failed -eq 0

# Partition pins timed through the partition's timing model and through its netlist, at every corner
handoff-boundary:
	@test -f $(HANDOFF)/rxb_top/rxb_top.v || { echo "boundary: FAIL, no views in $(HANDOFF)/rxb_top"; exit 1; }
	mkdir -p $(HANDOFF)/boundary
	for corner in $(HANDOFF_CORNERS); do for view in abstract flat; do \
	  BOUNDARY_VIEW=$$view CORNER=$$corner HANDOFF_ROOT=$(HANDOFF) BOUNDARY_OUT=$(HANDOFF)/boundary \
	    $(PNR_RUN) -log $(HANDOFF)/boundary/$${view}_$${corner}.log scripts/handoff/boundary.tcl || exit 1; \
	done; done
	python3 scripts/handoff/boundary.py $(HANDOFF)/boundary | tee $(HANDOFF)/boundary/table.rst; \
	  test $${PIPESTATUS[0]} -eq 0

# Bus plan
# The tables of the bus plan come from the final layouts of both levels and their flat timing in every mode
# and corner, with the sign-off's netlists and parasitics. BUS_PLAN_PARASITICS=flow takes the flow's own
# netlists and extraction where no sign-off run exists. BUS_PLAN_RUN names the run in the tables.
BUS_PLAN_OUT ?= build/bus_plan
BUS_PLAN_PARASITICS ?= signoff
BUS_PLAN_RUN ?=
BUS_PLAN_BANK ?= build/rxb_bank
BUS_PLAN_TOP ?= build/rxb_top
BUS_PLAN_BANK_SIGNOFF ?= $(SIGNOFF_OUT)/rxb_bank
BUS_PLAN_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/rxb_top
bus_plan = BUS_PLAN_OUT=$(BUS_PLAN_OUT) BANK_BUILD=$(BUS_PLAN_BANK) TOP_BUILD=$(BUS_PLAN_TOP) \
  BANK_SIGNOFF=$(BUS_PLAN_BANK_SIGNOFF) TOP_SIGNOFF=$(BUS_PLAN_TOP_SIGNOFF) BUS_PLAN_PARASITICS=$(BUS_PLAN_PARASITICS)
.PHONY: bus-plan

bus-plan:
	@test -n "$(BUS_PLAN_RUN)" || { echo "BUS PLAN FAIL: give BUS_PLAN_RUN, the run the tables come from"; exit 1; }
	rm -rf $(BUS_PLAN_OUT)
	mkdir -p $(BUS_PLAN_OUT)/logs
	BUS_PLAN_STEP=partition $(bus_plan) $(PNR_RUN) -log $(BUS_PLAN_OUT)/logs/partition.log scripts/bus_plan.tcl
	BUS_PLAN_STEP=top $(bus_plan) $(PNR_RUN) -log $(BUS_PLAN_OUT)/logs/top.log scripts/bus_plan.tcl
	for mode in func shift; do for corner in SS TT FF; do \
	  BUS_PLAN_STEP=timing MODE=$$mode CORNER=$$corner $(bus_plan) \
	    $(PNR_RUN) -log $(BUS_PLAN_OUT)/logs/timing_$${mode}_$$corner.log scripts/bus_plan.tcl || exit 1; \
	done; done
	BUS_PLAN_STEP=tables BUS_PLAN_RUN="$(BUS_PLAN_RUN)" $(bus_plan) \
	  $(PNR_RUN) -log $(BUS_PLAN_OUT)/logs/tables.log scripts/bus_plan.tcl
