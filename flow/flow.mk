# Flow targets for fmp

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_SYNTH = $(FLOW_BUILD)/synth
# These stages build the base outline from synthesis. The reduced outline is built from the
# base's final database by flow/reduced.mk.
FLOW_OUTLINE = base
FLOW_STAGE = $(FLOW_BUILD)/$(FLOW_OUTLINE)
PLACED_ODB = $(FLOW_BUILD)/base/3_4_placed.odb

# Threads of each stage. Repair, clock tree and routing results change with the thread count,
# so each stage runs at the count of the runs that its results are compared with, whatever the
# caller passes: synthesis through the clock trees at 4 and routing onwards at 10 (runs 10 to
# 12). A FLOW_THREADS from the caller that differs from a stage's count stops that stage.
PLACE_THREADS := 4
ROUTE_THREADS := 10
STAGE_THREADS = $(PLACE_THREADS)
check_threads = $(if $(FLOW_THREADS),$(if $(filter-out $(STAGE_THREADS),$(FLOW_THREADS)),\
  $(error FLOW_THREADS=$(FLOW_THREADS), but this stage runs at $(STAGE_THREADS) threads)))

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no
# scan twin, and the plain flip-flops are swapped for scan flip-flops after synthesis. Synthesis
# maps to LVT alone, so that SLVT cells appear only where repair needs them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# Yosys and ABC hang without a terminal type or with a long temporary path.
ORFS = env TMPDIR=/tmp TERM=xterm $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_SYNTH) RESULTS_DIR=$(FLOW_SYNTH) \
       LOG_DIR=$(FLOW_SYNTH)/logs REPORTS_DIR=$(FLOW_SYNTH)/reports OBJECTS_DIR=$(FLOW_SYNTH)/objects \
       NUM_CORES=$(STAGE_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_ENV = env FLOW_HOME=$(FLOW_HOME) FLOW_OUTLINE=$(FLOW_OUTLINE) FLOW_BUILD=$(FLOW_BUILD) \
           FLOW_SYNTH=$(FLOW_SYNTH) FLOW_STAGE=$(FLOW_STAGE) FLOW_THREADS=$(STAGE_THREADS) \
           FLOW_SDC=$(CURDIR)/constraints/fmp_func.sdc \
           PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
OPENROAD = openroad -threads $(STAGE_THREADS) -no_init -no_splash -exit

# Run one openroad script with optional extra variables, logging to the stage folder
define flow_run
	$(check_threads)
	@mkdir -p $(FLOW_STAGE)/logs
	@echo "flow: $(1) ($(FLOW_OUTLINE))"
	@bash -o pipefail -c '$(FLOW_ENV) $(3) $(OPENROAD) $(2) 2>&1 | tee $(FLOW_STAGE)/logs/$(1).log'
endef

.PHONY: flow-synth flow-floorplan flow-place flow-repair flow-cts flow-route flow-final flow-report flow-check check-floorplan flow-check-fault ci-flow

# Synthesis
flow-synth: $(FLOW_SYNTH)/1_synth.odb $(FLOW_BUILD)/libraries.tcl

$(FLOW_SYNTH)/1_synth.odb: flow/config.mk $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc)
	$(check_threads)
	$(ORFS) synth
	@grep -A1 "Chip area" $(FLOW_SYNTH)/reports/synth_stat.txt

# Liberty lists of the three corners, as the platform builds them
$(FLOW_BUILD)/libraries.tcl: flow/config.mk
	@mkdir -p $(FLOW_BUILD)
	$(ORFS) print-SLOW_LIB_FILES print-TYPICAL_LIB_FILES print-FAST_LIB_FILES \
	  | sed -n 's/^\(SLOW_LIB_FILES\|TYPICAL_LIB_FILES\|FAST_LIB_FILES\): *\(.*\)/set \1 {\2}/p' > $@

# Technology, cell and macro views, as the platform lists them, for a netlist read from Verilog
$(FLOW_BUILD)/lefs.tcl: flow/config.mk
	@mkdir -p $(FLOW_BUILD)
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  | sed -n 's/^\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): *\(.*\)/set \1 {\2}/p' > $@

# Floorplan stages
$(FLOW_STAGE)/2_1_floorplan.odb: $(FLOW_SYNTH)/1_synth.odb $(FLOW_BUILD)/libraries.tcl flow/floorplan.tcl flow/load.tcl
	$(call flow_run,2_1_floorplan,flow/floorplan.tcl)

$(FLOW_STAGE)/2_2_macros.odb: $(FLOW_STAGE)/2_1_floorplan.odb flow/macros.tcl
	$(call flow_run,2_2_macros,flow/macros.tcl)

$(FLOW_STAGE)/2_3_pins.odb: $(FLOW_STAGE)/2_2_macros.odb flow/pins.tcl
	$(call flow_run,2_3_pins,flow/pins.tcl)

$(FLOW_STAGE)/2_4_taps.odb: $(FLOW_STAGE)/2_3_pins.odb flow/taps.tcl
	$(call flow_run,2_4_taps,flow/taps.tcl)

$(FLOW_STAGE)/2_5_grid.odb: $(FLOW_STAGE)/2_4_taps.odb flow/grid.tcl
	$(call flow_run,2_5_grid,flow/grid.tcl)

flow-floorplan: $(FLOW_STAGE)/2_5_grid.odb

# Placement stages
$(FLOW_STAGE)/3_1_scan.odb: $(FLOW_STAGE)/2_5_grid.odb flow/scan.tcl
	$(call flow_run,3_1_scan,flow/scan.tcl)

$(FLOW_STAGE)/3_2_global.odb: $(FLOW_STAGE)/3_1_scan.odb flow/place.tcl
	$(call flow_run,3_2_global,flow/place.tcl)

$(FLOW_STAGE)/3_3_chains.odb: $(FLOW_STAGE)/3_2_global.odb flow/chains.tcl
	$(call flow_run,3_3_chains,flow/chains.tcl)

$(FLOW_STAGE)/3_4_placed.odb: $(FLOW_STAGE)/3_3_chains.odb flow/resize.tcl flow/test_nets.tcl
	$(call flow_run,3_4_placed,flow/resize.tcl)

$(FLOW_STAGE)/3_5_repaired.odb: $(FLOW_STAGE)/3_4_placed.odb flow/repair.tcl
	$(call flow_run,3_5_repaired,flow/repair.tcl)

flow-place: $(FLOW_STAGE)/3_4_placed.odb

# Clock tree stages
$(FLOW_STAGE)/4_1_cts.odb: $(FLOW_STAGE)/3_5_repaired.odb flow/cts.tcl flow/clock_stages.tcl
	$(call flow_run,4_1_cts,flow/cts.tcl)

$(FLOW_STAGE)/4_2_hookup.odb: $(FLOW_STAGE)/4_1_cts.odb flow/clock_hookup.tcl flow/clock_stages.tcl
	$(call flow_run,4_2_hookup,flow/clock_hookup.tcl)

$(FLOW_STAGE)/4_3_repaired.odb: $(FLOW_STAGE)/4_2_hookup.odb flow/cts_repair.tcl flow/test_nets.tcl
	$(call flow_run,4_3_repaired,flow/cts_repair.tcl)

flow-cts: $(FLOW_STAGE)/4_3_repaired.odb

# Routing stages, and every stage after them, at the routing thread count
$(FLOW_STAGE)/5_1_global.odb $(FLOW_STAGE)/5_2_routed.odb $(FLOW_STAGE)/5_3_eco.odb $(FLOW_STAGE)/5_4_eco.odb $(FLOW_STAGE)/5_5_eco.odb \
$(FLOW_STAGE)/5_6_eco.odb $(FLOW_STAGE)/6_final.odb $(FLOW_STAGE)/6_final.gds handoff: private STAGE_THREADS = $(ROUTE_THREADS)

$(FLOW_STAGE)/5_1_global.odb: $(FLOW_STAGE)/4_3_repaired.odb flow/route_global.tcl
	@mkdir -p $(FLOW_STAGE)/reports
	$(call flow_run,5_1_global,flow/route_global.tcl)

$(FLOW_STAGE)/5_2_routed.odb: $(FLOW_STAGE)/5_1_global.odb flow/route_detail.tcl
	@mkdir -p $(FLOW_STAGE)/reports
	$(call flow_run,5_2_routed,flow/route_detail.tcl)

# Scripted fixes on the routed database: extract it, swap Vt on the setup paths, retime the port
# trees and the macro clocks, repair slew, setup and hold, route the design again, then extract
# the result and report its timing. FLOW_ECO_HOLD=0 leaves out the round of retiming and
# repairs, as on run 21's final database.
FLOW_ECO_HOLD ?= 1
$(FLOW_STAGE)/5_3_eco.odb: $(FLOW_STAGE)/5_2_routed.odb flow/eco.tcl flow/clock_stages.tcl
	$(call flow_run,5_3_extract,flow/eco.tcl,FLOW_ECO_STEP=extract)
	$(call flow_run,5_3_eco,flow/eco.tcl,FLOW_ECO_STEP=repair FLOW_ECO_HOLD=$(FLOW_ECO_HOLD))
	$(if $(filter 1,$(FLOW_ECO_HOLD)),$(call flow_run,5_3_extract_eco,flow/eco.tcl,FLOW_ECO_STEP=extract_eco))

# A second round on the first round's routed and extracted result. It also moves far clock pins
# to a nearer leaf, splits clock nets with slow clock slew, and delays the clocks of registers
# that miss setup from an input port.
$(FLOW_STAGE)/5_4_eco.odb: $(FLOW_STAGE)/5_3_eco.odb flow/eco.tcl flow/eco_clocks.tcl flow/clock_stages.tcl
	$(call flow_run,5_4_eco,flow/eco.tcl,FLOW_ECO_STEP=repair FLOW_ECO_HOLD=1 FLOW_ECO_ROUND=2)
	$(call flow_run,5_4_extract_eco,flow/eco.tcl,FLOW_ECO_STEP=extract_eco FLOW_ECO_ROUND=2)

# Vt swaps alone on the second round's extracted result, which keeps every wire
$(FLOW_STAGE)/5_5_eco.odb: $(FLOW_STAGE)/5_4_eco.odb flow/eco.tcl
	$(call flow_run,5_5_eco,flow/eco.tcl,FLOW_ECO_STEP=repair FLOW_ECO_HOLD=0 FLOW_ECO_ROUND=3)

# A last setup repair with a margin on the Vt round's result, which routes the design again, its
# extraction, SLVT twins for the registers that launch the paths still missing, and the timing of
# the result
$(FLOW_STAGE)/5_6_eco.odb: $(FLOW_STAGE)/5_5_eco.odb flow/eco_paths.tcl
	$(call flow_run,5_6_eco,flow/eco_paths.tcl,FLOW_ECO_STEP=repair)
	$(call flow_run,5_6_extract,flow/eco_paths.tcl,FLOW_ECO_STEP=extract)
	$(call flow_run,5_6_swap,flow/eco_paths.tcl,FLOW_ECO_STEP=swap)
	$(call flow_run,5_6_report,flow/eco_paths.tcl,FLOW_ECO_STEP=report)

flow-route: $(FLOW_STAGE)/5_6_eco.odb

# Fill, the final database and its views, then the GDS merged by the flow's KLayout script
$(FLOW_STAGE)/6_final.odb: $(FLOW_STAGE)/5_6_eco.odb flow/finish.tcl
	$(call flow_run,6_final,flow/finish.tcl,FLOW_ROUTED=5_6_eco)

$(FLOW_STAGE)/6_final.gds: $(FLOW_STAGE)/6_final.odb
	$(ORFS) RESULTS_DIR=$(FLOW_STAGE) OBJECTS_DIR=$(FLOW_STAGE)/objects LOG_DIR=$(FLOW_STAGE)/logs \
	  REPORTS_DIR=$(FLOW_STAGE)/reports do-gds

flow-final: $(FLOW_STAGE)/6_final.gds

flow-repair: $(FLOW_STAGE)/3_5_repaired.odb

# Reports of the synthesized and the placed design
flow-report: $(FLOW_STAGE)/3_5_repaired.odb
	$(call flow_run,report_synth,flow/report.tcl,FLOW_DATABASE=$(FLOW_SYNTH)/1_synth.odb)
	$(call flow_run,report_repaired,flow/report.tcl,FLOW_DATABASE=$<)

# Checks of the placed design: constraints in both modes, then macros, cells and supplies
flow-check: $(FLOW_STAGE)/3_4_placed.odb
	$(call flow_run,check_func,flow/check_constraints.tcl,FLOW_DATABASE=$<)
	$(call flow_run,check_shift,flow/check_constraints.tcl,FLOW_DATABASE=$< FLOW_SDC=$(CURDIR)/constraints/fmp_shift.sdc)
	$(call flow_run,check_layout,flow/check_layout.tcl,FLOW_DATABASE=$<)

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW_STAGE)/3_4_placed.odb
	$(call flow_run,check_floorplan,scripts/check_floorplan.tcl,FLOW_DATABASE=$<)

# The floorplan check must fail on a database with known faults
flow-check-fault: $(FLOW_STAGE)/3_4_placed.odb
	$(call flow_run,faults,tests/faults/floorplan_faults.tcl,FLOW_DATABASE=$< FLOW_FAULT_DATABASE=$(FLOW_STAGE)/faults.odb)
	@if $(FLOW_ENV) FLOW_DATABASE=$(FLOW_STAGE)/faults.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_STAGE)/logs/check_faults.log 2>&1; then \
	  echo "flow: the floorplan check passed a faulty database"; exit 1; fi
	@grep "FAIL" $(FLOW_STAGE)/logs/check_faults.log
	@echo "flow: the floorplan check rejects the faulty database"

# Synthesis and the stages through placement, with their checks
ci-flow: flow-place flow-check

# Targets outside sign-off
TARGETS_BUILD = $(CURDIR)/build/targets
TARGETS_DATABASE ?= $(FLOW_STAGE)/6_final.odb
# The clock report reads the routed database with the parasitics that the routed fix stage
# extracted
CLOCK_DATABASE ?= $(FLOW_STAGE)/5_6_eco.odb
CLOCK_SPEF ?= $(FLOW_STAGE)/5_6_eco.spef

.PHONY: scan-shift scan-shift-fault check-targets check-targets-fault clock-report clock-report-fault
.PHONY: rtl-equiv rtl-equiv-fault

# Prove the synthesized netlist equal to the RTL, register by register
rtl-equiv: $(FLOW_SYNTH)/1_synth.odb
	$(FLOW_ENV) scripts/rtl_equiv.sh $(FLOW_SYNTH)/1_2_yosys.v $(TARGETS_BUILD)/rtl_equiv

# The comparison must fail on a netlist whose first AND gate is an OR gate. The proof is narrowed
# to the points behind that gate, and the run fails either way. It runs in one shard and skips the
# deeper retry, which cannot prove a wrong gate and would only lengthen the run.
RTL_EQUIV_FAULT = $(TARGETS_BUILD)/rtl_equiv_fault
rtl-equiv-fault: $(FLOW_SYNTH)/1_synth.odb
	@mkdir -p $(RTL_EQUIV_FAULT)
	sed '0,/^ *AND2x2_ASAP7_75t_L /s//  OR2x2_ASAP7_75t_L /' $(FLOW_SYNTH)/1_2_yosys.v > $(RTL_EQUIV_FAULT)/faulty.v
	@if cmp -s $(FLOW_SYNTH)/1_2_yosys.v $(RTL_EQUIV_FAULT)/faulty.v; then \
	  echo "rtl_equiv: the fault was not planted"; exit 1; fi
	@if $(FLOW_ENV) RTL_EQUIV_JOBS=1 RTL_EQUIV_RETRY_SEQ=0 RTL_EQUIV_CONE=$$(awk '/^ *AND2x2_ASAP7_75t_L / { print $$2; exit }' $(FLOW_SYNTH)/1_2_yosys.v) \
	  scripts/rtl_equiv.sh $(RTL_EQUIV_FAULT)/faulty.v $(RTL_EQUIV_FAULT) > $(RTL_EQUIV_FAULT).log 2>&1; then \
	  echo "rtl_equiv: passed a netlist with an OR gate for an AND gate"; exit 1; fi
	@grep "^rtl_equiv: Unproven" $(RTL_EQUIV_FAULT).log
	@grep "^rtl_equiv: FAIL, Found" $(RTL_EQUIV_FAULT).log
	@echo "rtl_equiv: rejects the faulty netlist"

# Shift a pattern through every scan chain of the final netlist
scan-shift: $(TARGETS_DATABASE)
	$(FLOW_ENV) scripts/scan_shift/run.sh $< $(TARGETS_BUILD)/scan_shift

# The shift simulation must fail on a netlist with one chain cut and two swapped
scan-shift-fault: $(TARGETS_DATABASE)
	@mkdir -p $(TARGETS_BUILD)
	$(FLOW_ENV) FLOW_DATABASE=$< FLOW_FAULT_NETLIST=$(TARGETS_BUILD)/scan_faults.v $(OPENROAD) tests/faults/scan_shift_faults.tcl
	@if $(FLOW_ENV) scripts/scan_shift/run.sh $(TARGETS_BUILD)/scan_faults.v $(TARGETS_BUILD)/scan_faults \
	  > $(TARGETS_BUILD)/scan_faults.log 2>&1; then echo "scan_shift: passed a netlist with broken chains"; exit 1; fi
	@grep "^shift: FAIL" $(TARGETS_BUILD)/scan_faults.log
	@echo "scan_shift: rejects the broken chains"

# Vt mix, outline, utilization and pin edges
check-targets: $(TARGETS_DATABASE)
	@mkdir -p $(TARGETS_BUILD)
	@bash -o pipefail -c '$(FLOW_ENV) FLOW_DATABASE=$< $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(TARGETS_BUILD)/check_targets.log'

# The target check must fail on a database with SLVT cells swapped in and an east pin moved south
check-targets-fault: $(TARGETS_DATABASE)
	@mkdir -p $(TARGETS_BUILD)
	$(FLOW_ENV) FLOW_DATABASE=$< FLOW_FAULT_DATABASE=$(TARGETS_BUILD)/targets_faults.odb $(OPENROAD) tests/faults/targets_faults.tcl
	@if $(FLOW_ENV) FLOW_DATABASE=$(TARGETS_BUILD)/targets_faults.odb $(OPENROAD) scripts/check_targets.tcl \
	  > $(TARGETS_BUILD)/targets_faults.log 2>&1; then echo "check_targets: passed a faulty database"; exit 1; fi
	@grep "FAIL" $(TARGETS_BUILD)/targets_faults.log
	@grep -q "FAIL  SLVT share" $(TARGETS_BUILD)/targets_faults.log
	@echo "check_targets: rejects the faulty database"

# Insertion delay, port register skew and macro clock lead of the clock tree
clock-report: $(CLOCK_DATABASE) $(FLOW_BUILD)/libraries.tcl
	@mkdir -p $(TARGETS_BUILD)
	@bash -o pipefail -c '$(FLOW_ENV) FLOW_DATABASE=$< FLOW_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(TARGETS_BUILD)/clock_report.log'

# The clock report must fail on a database with a delay cell ahead of an APB port register
clock-report-fault: $(CLOCK_DATABASE) $(FLOW_BUILD)/libraries.tcl
	@mkdir -p $(TARGETS_BUILD)
	$(FLOW_ENV) FLOW_DATABASE=$< FLOW_FAULT_DATABASE=$(TARGETS_BUILD)/clock_faults.odb $(OPENROAD) tests/faults/clock_faults.tcl
	@if $(FLOW_ENV) FLOW_DATABASE=$(TARGETS_BUILD)/clock_faults.odb FLOW_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/clock_report.tcl \
	  > $(TARGETS_BUILD)/clock_faults.log 2>&1; then echo "clock_report: passed a faulty database"; exit 1; fi
	@grep "FAIL  apb_clk slow: port registers.*apb_prdata" $(TARGETS_BUILD)/clock_faults.log
	@echo "clock_report: rejects the delayed port register"

# Hand-off views of the final database: abstract, netlist and pin plan, then the parasitics and
# the timing model of each corner in a session of its own, the GDS and the constraints
FLOW_VIEWS = $(FLOW_STAGE)/views

.PHONY: handoff
handoff: $(FLOW_STAGE)/6_final.gds $(FLOW_BUILD)/libraries.tcl flow/handoff.tcl flow/handoff_sdc.tcl
	$(call flow_run,handoff_slow,flow/handoff.tcl,FLOW_VIEWS=$(FLOW_VIEWS) FLOW_CORNER=slow)
	$(call flow_run,handoff_typical,flow/handoff.tcl,FLOW_VIEWS=$(FLOW_VIEWS) FLOW_CORNER=typical)
	$(call flow_run,handoff_fast,flow/handoff.tcl,FLOW_VIEWS=$(FLOW_VIEWS) FLOW_CORNER=fast)
	$(call flow_run,handoff_func,flow/handoff_sdc.tcl,FLOW_VIEWS=$(FLOW_VIEWS) FLOW_SDC=$(CURDIR)/constraints/fmp_func.sdc)
	$(call flow_run,handoff_shift,flow/handoff_sdc.tcl,FLOW_VIEWS=$(FLOW_VIEWS) FLOW_SDC=$(CURDIR)/constraints/fmp_shift.sdc)
	cp $(FLOW_STAGE)/6_final.gds $(FLOW_VIEWS)/fmp.gds
