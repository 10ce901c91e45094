# Cuero-RDO sign-off checks

CHECKS_WORK := build/checks
CHECKS_LOGS := $(CHECKS_WORK)/logs
CHECKS_RESULTS := $(CHECKS_WORK)/results
CHECKS_THREADS ?= 2
CHECKS_RUN := checks/run_check.sh
CHECKS_OPENROAD = openroad -no_init -threads $(CHECKS_THREADS) -exit
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Final results of both levels, with the chain lists that the stitcher writes
CHECKS_LANE_RESULTS ?= build/rdo_lane_be/results/asap7/rdo_lane/base
CHECKS_LANE_NETLIST ?= $(CHECKS_LANE_RESULTS)/6_final.v
CHECKS_LANE_SPEF ?= $(CHECKS_LANE_RESULTS)/6_final.spef
CHECKS_LANE_ODB ?= $(CHECKS_LANE_RESULTS)/6_final.odb
CHECKS_LANE_FLOORPLAN ?= $(CHECKS_LANE_RESULTS)/2_floorplan.odb
CHECKS_LANE_CHAINS ?= $(CHECKS_LANE_RESULTS)/scan_chains.txt
CHECKS_TOP_RESULTS ?= build/cuero_rdo/results/asap7/cuero_rdo/base
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
CHECKS_TOP_SPEF ?= $(CHECKS_TOP_RESULTS)/6_final.spef
CHECKS_TOP_ODB ?= build/cuero_rdo/final.odb
CHECKS_TOP_CHAINS ?= $(CHECKS_TOP_RESULTS)/scan_chains.txt

# Icarus cannot read the RTL, so the four-state run takes the synthesized
# netlists that the back ends start from.
CHECKS_SYNTH_TOP ?= build/cuero_rdo/synth.v
CHECKS_SYNTH_LANE ?= $(CHECKS_LANE_RESULTS)/1_2_yosys.v

# Each check in its own time limit, with its log and verdict kept. Under
# CHECKS_KEEP_GOING a failed check does not stop make, so that the summary
# can list them all.
CHECKS_KEEP_GOING ?= 0
define checks_run
	@mkdir -p $(CHECKS_LOGS) $(CHECKS_RESULTS)
	@rm -f $(CHECKS_RESULTS)/$(1)
	@$(CHECKS_RUN) $(1) $(2) $(CHECKS_LOGS)/$(1).log $(3); status=$$?; \
	  grep -E "^CHECK $(1) (PASS|FAIL)" $(CHECKS_LOGS)/$(1).log | tail -1 | sed 's/^CHECK //' \
	  > $(CHECKS_RESULTS)/$(1); [ $(CHECKS_KEEP_GOING) = 1 ] || exit $$status
endef

CHECKS_ALL := check-four-state check-scan-shift check-flat-timing check-vt-mix check-outline check-netlist-bench
.PHONY: check-four-state check-scan-shift check-flat-timing check-vt-mix check-outline check-netlist-bench checks
check-four-state:
	$(call checks_run,four_state,7200,$(PYTHON) checks/four_state.py --top-netlist $(CHECKS_SYNTH_TOP) \
	  --lane-netlist $(CHECKS_SYNTH_LANE))

check-scan-shift:
	$(call checks_run,scan_shift,21600,$(PYTHON) checks/scan_shift.py --threads $(CHECKS_THREADS) \
	  --lane-netlist $(CHECKS_LANE_NETLIST) --lane-chains $(CHECKS_LANE_CHAINS) \
	  --top-netlist $(CHECKS_TOP_NETLIST) --top-chains $(CHECKS_TOP_CHAINS))

check-flat-timing:
	$(call checks_run,flat_timing,18000,$(PYTHON) checks/flat_timing.py --threads $(CHECKS_THREADS) \
	  --work $(CHECKS_WORK)/flat_timing --top $(CHECKS_TOP_NETLIST) --top-spef $(CHECKS_TOP_SPEF) \
	  --lane-netlist $(CHECKS_LANE_NETLIST) --lane-spef $(CHECKS_LANE_SPEF))

check-vt-mix:
	$(call checks_run,vt_mix,900,env VT_LEVELS="rdo_lane $(CHECKS_LANE_ODB) cuero_rdo $(CHECKS_TOP_ODB)" \
	  $(CHECKS_OPENROAD) checks/vt_mix.tcl)

check-outline:
	$(call checks_run,outline,900,env OUTLINE_LANE_ODB=$(CHECKS_LANE_FLOORPLAN) OUTLINE_TOP_ODB=$(CHECKS_TOP_ODB) \
	  $(CHECKS_OPENROAD) checks/outline.tcl)

check-netlist-bench:
	$(call checks_run,netlist_bench,10800,$(PYTHON) checks/netlist_bench.py --threads $(CHECKS_THREADS) \
	  --work $(CHECKS_WORK)/netlist_bench --top-netlist $(CHECKS_TOP_NETLIST) --lane-netlist $(CHECKS_LANE_NETLIST) \
	  --scan-in zero --scan-in random)

# The top's sign-off counts each lane at a fixed figure, which must follow
# the lane's own sign-off
.PHONY: check-lane-power
check-lane-power:
	$(call checks_run,lane_power,300,$(PYTHON) checks/lane_power.py --lane-report build/signoff/rdo_lane/report.json)

.NOTPARALLEL: checks
checks: CHECKS_KEEP_GOING = 1
checks: $(CHECKS_ALL)
	@checks/summary.sh $(CHECKS_RESULTS) four_state scan_shift flat_timing vt_mix outline netlist_bench

# Every script must fail on its bad input, for the reason given. $(4)
# names the log where a script has more than one bad input.
CHECKS_BAD := $(CHECKS_WORK)/bad_inputs
define checks_bad
	@mkdir -p $(CHECKS_BAD)
	@if $(CHECKS_RUN) $(1) 900 $(CHECKS_BAD)/$(or $(4),$(1)).log $(3) > /dev/null; then \
	  echo "$(or $(4),$(1)) passed its bad input"; exit 1; fi
	@grep "^CHECK $(1) FAIL: .*$(2)" $(CHECKS_BAD)/$(or $(4),$(1)).log || \
	  { echo "$(or $(4),$(1)) failed for another reason"; exit 1; }
endef

# The testbenches must fail on test controls that change too soon, and the
# functional one on a chain head planted to take scan_in in functional mode
# and on one transfer that the model gives a cycle later than the RTL, or
# that the list of misses names although it agrees, or on a pinned distance
# between two events made one cycle longer. Its run credit must fail on an
# engine choice that takes an engine without a free input slot.
# None of these needs a build.
.PHONY: check-bench-bad-inputs
check-bench-bad-inputs:
	$(call checks_bad,bench,test_mode changed 3.750 ns after its last change,$(PYTHON) tests/bench_bad_input.py \
	  --work $(CHECKS_BAD)/bench_controls --test check_test_controls,bench_controls)
	$(call checks_bad,bench,runs failed.*: rate [0-9]* (tag [0-9a-f]*): rate [0-9]*. expected,$(PYTHON) \
	  tests/bench_bad_input.py --work $(CHECKS_BAD)/bench_scan_head --plant scan_head,bench_scan_head)
	$(call checks_bad,bench,runs failed.*: rate transfer 200 at cycle [0-9]*. the model gives [0-9]*,$(PYTHON) \
	  tests/bench_bad_input.py --work $(CHECKS_BAD)/bench_shift --shift workload:rate:200,bench_shift)
	$(call checks_bad,bench,runs failed.*: listed miss of rate transfer 200 (model [0-9]*. RTL [0-9]*) no longer \
	  occurs,$(PYTHON) tests/bench_bad_input.py --work $(CHECKS_BAD)/bench_stale_miss \
	  --stale-miss workload:rate:200,bench_stale_miss)
	$(call checks_bad,bench,runs failed.*: commit 0 at cycle [0-9]* is 5 cycles after rst_n_high 1 at cycle [0-9]*. the case gives 6,$(PYTHON) \
	  tests/bench_bad_input.py --work $(CHECKS_BAD)/bench_pin --pin edges:0,bench_pin)
	$(call checks_bad,bench,runs failed. first test=credit: .*rate transfer [0-9]* at cycle [0-9]*. the model gives,$(PYTHON) \
	  tests/bench_bad_input.py --work $(CHECKS_BAD)/bench_engine_choice --plant engine_choice --test credit,bench_engine_choice)
	$(call checks_bad,scan_shift,scan_en changed 5.000 ns after a rising edge of clk,$(PYTHON) checks/scan_shift.py \
	  --work $(CHECKS_BAD)/scan_controls --lane-netlist tests/cases/check_scan_lane.v \
	  --lane-chains tests/cases/check_scan_lane_chains.txt --top-netlist tests/cases/check_scan_top.v \
	  --top-chains tests/cases/check_scan_top_chains.txt --controls tests/cases/check_scan_controls.txt,scan_controls)
	@echo "check-bench-bad-inputs: every testbench failed on its bad input"

.PHONY: check-bad-inputs
check-bad-inputs: check-bench-bad-inputs
	$(PYTHON) tests/cases/check_layout_inputs.py $(CHECKS_BAD)/cases
	$(call checks_bad,four_state,rate_valid,$(PYTHON) checks/four_state.py --work $(CHECKS_BAD)/four_state \
	  --top-netlist tests/cases/check_four_state_top.v --lane-netlist tests/cases/check_four_state_lane.v)
	$(call checks_bad,scan_shift,chain 1 shifts 3 for 4 flops,$(PYTHON) checks/scan_shift.py \
	  --work $(CHECKS_BAD)/scan_shift --lane-netlist tests/cases/check_scan_lane_broken.v \
	  --lane-chains tests/cases/check_scan_lane_chains.txt \
	  --top-netlist tests/cases/check_scan_top.v --top-chains tests/cases/check_scan_top_chains.txt)
	$(call checks_bad,flat_timing,setup -,$(PYTHON) checks/flat_timing.py --work $(CHECKS_BAD)/flat_timing \
	  --top tests/cases/check_scan_top.v --top-spef $(CHECKS_BAD)/cases/check_flat_timing_top.spef \
	  --lane-netlist tests/cases/check_scan_lane.v --lane-spef $(CHECKS_BAD)/cases/check_flat_timing_lane.spef \
	  --mode func=tests/cases/check_flat_timing.sdc)
	$(PYTHON) tests/cases/check_flat_timing_parasitics.py $(CHECKS_BAD)/cases
	$(call checks_bad,flat_timing,8 drivers lack parasitics in func slow,$(PYTHON) checks/flat_timing.py \
	  --work $(CHECKS_BAD)/flat_timing_cut --top tests/cases/check_scan_top.v \
	  --top-spef $(CHECKS_BAD)/cases/check_flat_timing_full_top.spef --lane-netlist tests/cases/check_scan_lane.v \
	  --lane-spef $(CHECKS_BAD)/cases/check_flat_timing_cut_lane.spef \
	  --mode func=tests/cases/check_flat_timing_met.sdc,flat_timing_cut)
	$(call checks_bad,flat_timing,setup -[0-9.]* ps in func slow$$,$(PYTHON) checks/flat_timing.py \
	  --work $(CHECKS_BAD)/flat_timing_reference --top tests/cases/check_scan_top.v \
	  --top-spef $(CHECKS_BAD)/cases/check_flat_timing_full_top.spef --lane-netlist tests/cases/check_scan_lane.v \
	  --lane-spef $(CHECKS_BAD)/cases/check_flat_timing_full_lane.spef \
	  --mode func=tests/cases/check_flat_timing_reference.sdc,flat_timing_reference)
	@grep "^flat_timing: worst path, setup func slow: -[0-9.]* ps from chain4_flop2/QN to scan_out\[4\]$$" \
	  $(CHECKS_BAD)/flat_timing_reference.log
	@mkdir -p $(CHECKS_BAD)/summary
	@echo "outline PASS" > $(CHECKS_BAD)/summary/outline
	@echo "netlist_bench PASS: 22 runs" > $(CHECKS_BAD)/summary/netlist_bench
	checks/summary.sh $(CHECKS_BAD)/summary outline netlist_bench
	@echo "netlist_bench PASSED" > $(CHECKS_BAD)/summary/netlist_bench
	@if checks/summary.sh $(CHECKS_BAD)/summary outline netlist_bench; then \
	  echo "summary passed a step whose verdict is not PASS"; exit 1; fi
	$(call checks_bad,vt_mix,check_vt_mix 40.0%,env VT_LEVELS="check_vt_mix tests/cases/check_vt_mix.v" \
	  $(CHECKS_OPENROAD) checks/vt_mix.tcl)
	$(call checks_bad,outline,14.000 um,env OUTLINE_LANE_ODB=$(CHECKS_LANE_FLOORPLAN) \
	  OUTLINE_TOP_ODB=$(CHECKS_BAD)/cases/check_outline_top.def \
	  OUTLINE_TECH_LEF=$(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef OUTLINE_LANE_LEF=build/rdo_lane/views/rdo_lane.lef \
	  $(CHECKS_OPENROAD) checks/outline.tcl)
	$(call checks_bad,lane_power,over 0.5 mW above the lane's 40.00 mW,$(PYTHON) checks/lane_power.py \
	  --lane-report tests/cases/check_lane_power_report.json)
	$(call checks_bad,power_classes,line 3: total 'nan-watts' is not a number,$(PYTHON) checks/power_classes.py \
	  tests/cases/check_power_classes.tsv)
	@mkdir -p $(CHECKS_BAD) && : > $(CHECKS_BAD)/empty.odb
	$(call checks_bad,hold_buffers,cannot read $(CHECKS_BAD)/empty.odb,env HOLD_ODB=$(CHECKS_BAD)/empty.odb \
	  HOLD_LEVEL=lane $(CHECKS_OPENROAD) flow/hold_buffers.tcl)
	@if $(CHECKS_RUN) netlist_bench 3600 $(CHECKS_BAD)/netlist_bench.log $(PYTHON) checks/netlist_bench.py \
	  --work $(CHECKS_BAD)/netlist_bench --threads $(CHECKS_THREADS) --top-netlist $(CHECKS_TOP_NETLIST) \
	  --lane-netlist $(CHECKS_LANE_NETLIST) --test workload --tie 'g_lane[3].u_lane/lrate_valid' > /dev/null; \
	  then echo "netlist_bench passed its bad input"; exit 1; fi
	@grep "^CHECK netlist_bench FAIL: .*workload (zero): ERROR watchdog" $(CHECKS_BAD)/netlist_bench.log
	@echo "check-bad-inputs: every check failed on its bad input"

# Whole sign-off: every level rebuilt to GDS from nothing, both sign-off
# runs, then the project's own checks. It takes hours and runs outside CI.
# The lane's sign-off runs beside the top's build, which needs only the
# lane's views, and the checks run beside the top's sign-off, so that the
# whole run takes about the lane's build, the top's build and the top's
# sign-off. Both builds keep FLOW_THREADS; the sign-off runs take the cores
# given below.
SIGNOFF_FRESH ?= 1
SIGNOFF_LANE_TARGETS ?= backend backend-views lane-handoff
SIGNOFF_TOP_TARGETS ?= top-place top-backend top-views
SIGNOFF_LANE_CORES ?= 4
SIGNOFF_TOP_CORES ?= 7
# Extra arguments of both sign-off runs, such as --release. The command
# writes the figures (--record) only in a run of its own.
SIGNOFF_RUN_ARGS ?=
SIGNOFF_AREAS := build/macros build/rdo_lane build/rdo_lane_be build/cuero_rdo build/signoff/rdo_lane \
  build/signoff/cuero_rdo $(CHECKS_WORK)

# $(1) is the step's name, $(2) its command. A step that fails is recorded,
# and the later steps still run.
define signoff_step
	@mkdir -p $(CHECKS_LOGS) $(CHECKS_RESULTS)
	@echo "signoff: $(1)"
	@{ $(2); echo $$? > $(CHECKS_LOGS)/$(1).status; } > $(CHECKS_LOGS)/$(1).log 2>&1
	@if [ "$$(cat $(CHECKS_LOGS)/$(1).status)" = 0 ]; then echo "$(1) PASS"; \
	  else echo "$(1) FAIL: status $$(cat $(CHECKS_LOGS)/$(1).status), see $(CHECKS_LOGS)/$(1).log"; fi \
	  | tee $(CHECKS_RESULTS)/$(1)
endef

# $(1) is the level, $(2) the cores
define signoff_verdict
	@mkdir -p $(CHECKS_LOGS) $(CHECKS_RESULTS)
	@echo "signoff: signoff_$(1)"
	-@$(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_RUN_ARGS) --out build/signoff/$(1) > $(CHECKS_LOGS)/signoff_$(1).log 2>&1
	@verdict=$$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" $(CHECKS_LOGS)/signoff_$(1).log | tail -1); \
	  case "$$verdict" in "SIGNOFF PASS $(1):"*) echo "signoff_$(1) PASS";; \
	  *) echo "signoff_$(1) FAIL: $${verdict:-no verdict}";; esac | tee $(CHECKS_RESULTS)/signoff_$(1)
endef

.PHONY: signoff signoff-fresh signoff-build-lane signoff-build-top signoff-lane signoff-top signoff-checks \
  signoff-steps
signoff-fresh:
	@if [ "$(SIGNOFF_FRESH)" = 1 ]; then echo "signoff: removing $(SIGNOFF_AREAS)"; rm -rf $(SIGNOFF_AREAS); fi

signoff-build-lane: signoff-fresh
	$(call signoff_step,build_rdo_lane,$(MAKE) --no-print-directory -j1 $(SIGNOFF_LANE_TARGETS))

signoff-build-top: signoff-build-lane
	$(call signoff_step,build_cuero_rdo,$(MAKE) --no-print-directory -j1 $(SIGNOFF_TOP_TARGETS))

signoff-lane: signoff-build-lane
	$(call signoff_verdict,rdo_lane,$(SIGNOFF_LANE_CORES))

# The top's levels check reads the lane's run, so the top waits for it
signoff-top: signoff-build-top signoff-lane
	@$(MAKE) --no-print-directory -j1 CHECKS_KEEP_GOING=1 check-lane-power > $(CHECKS_LOGS)/lane_power_step.log 2>&1; \
	  cat $(CHECKS_RESULTS)/lane_power 2>/dev/null || true
	$(call signoff_verdict,cuero_rdo,$(SIGNOFF_TOP_CORES))

signoff-checks: signoff-build-top
	@$(MAKE) --no-print-directory -j1 CHECKS_KEEP_GOING=1 $(CHECKS_ALL) > $(CHECKS_LOGS)/checks.log 2>&1; \
	  cat $(CHECKS_RESULTS)/four_state $(CHECKS_RESULTS)/scan_shift $(CHECKS_RESULTS)/flat_timing \
	    $(CHECKS_RESULTS)/vt_mix $(CHECKS_RESULTS)/outline $(CHECKS_RESULTS)/netlist_bench 2>/dev/null || true

signoff-steps: signoff-top signoff-checks

signoff:
	@$(MAKE) --no-print-directory -j3 signoff-steps
	@checks/summary.sh $(CHECKS_RESULTS) build_rdo_lane build_cuero_rdo signoff_rdo_lane lane_power \
	  signoff_cuero_rdo four_state scan_shift flat_timing vt_mix outline netlist_bench

# Power of one level by class of cell (macros, clock tree, clock gates, flops,
# hold buffers, the rest), from a sign-off run's per-instance table
POWER_TABLE ?= build/signoff/rdo_lane/power/instances.tsv
.PHONY: power-classes
power-classes:
	$(PYTHON) checks/power_classes.py $(POWER_TABLE)
