# Continuous integration

CI_OUT ?= build/ci
CI_THREADS ?= 4
CI_BANK ?= build/rxb_bank
CI_TOP ?= build/rxb_top
CI_STEPS ?= tools bench bench-vc12 flow flow-log equiv early-bank early-top fourstate cases

.PHONY: ci $(addprefix ci-,$(filter-out flow,$(CI_STEPS))) ci-flow-bank

# Run every step, time it, and fail at the end if any step failed
# The bench steps, which the mutant check and the 12-VC build make the longest, run beside the others, which
# run in turn.
CI_BACKGROUND ?= bench bench-vc12
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@run_step() { \
	  step=$$1; target=ci-$$step; \
	  [ $$step = flow ] && target=ci-flow-bank; \
	  echo "ci: $$step started at $$(date +%T)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target > $(CI_OUT)/$$step.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  { tail -n 12 $(CI_OUT)/$$step.log | sed 's/^/  | /'; \
	    echo "ci: $$step $$verdict in $$seconds s, log $(CI_OUT)/$$step.log"; } > $(CI_OUT)/$$step.summary; \
	  cat $(CI_OUT)/$$step.summary; \
	  printf '%-12s %-5s %6d s\n' $$step $$verdict $$seconds >> $(CI_OUT)/times.txt; \
	}; \
	ci_start=$$(date +%s); \
	pids=""; \
	for step in $(filter $(CI_BACKGROUND),$(CI_STEPS)); do run_step $$step & pids="$$pids $$!"; done; \
	for step in $(filter-out $(CI_BACKGROUND),$(CI_STEPS)); do run_step $$step; done; \
	for pid in $$pids; do wait $$pid; done; \
	echo "ci: summary, $$(( $$(date +%s) - ci_start )) s in all"; \
	cat $(CI_OUT)/times.txt; \
	ran=$$(wc -l < $(CI_OUT)/times.txt); \
	failed=$$(grep -c ' FAIL ' $(CI_OUT)/times.txt || true); \
	echo "ci: $$((ran - failed)) passed, $$failed failed"; \
	test $$ran -eq $(words $(CI_STEPS)) -a $$failed -eq 0

# Check that the team's tools are installed
ci-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool at $$(command -v $$tool)"; \
	done

# Sign-off of the sources, the bench, its coverage and the mutants at the top
ci-bench:
	$(SIGNOFF) run signoff/rxb_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top

# The top testbench at 12 VCs, built in Verilator
ci-bench-vc12:
	$(MAKE) --no-print-directory bench-vc12

# The partition through global placement, scan stitching and legalization, the floorplan check and the
# netlist of the placed stage
ci-flow-bank:
	$(MAKE) --no-print-directory BUILD=$(CI_BANK) THREADS=$(CI_THREADS) ci-flow

# Stop on a constraint that matches nothing in any stage of that flow
CI_NOTHING_MATCHED := \[WARNING STA-[0-9]+\] .*( not found\.|does nothing|there is no clock)
ci-flow-log:
	@logs="$(wildcard $(CI_BANK)/logs/2_*.log $(CI_BANK)/logs/3_*.log)"; \
	if [ -z "$$logs" ]; then echo "flow-log: no stage logs in $(CI_BANK)/logs"; exit 1; fi; \
	echo "flow-log: reading $$(echo $$logs | wc -w) stage logs"; \
	if grep -E '$(CI_NOTHING_MATCHED)' $$logs; then \
	  echo "flow-log: FAIL, a constraint matches nothing"; exit 1; \
	fi; \
	echo "flow-log: every constraint matches"

# Equivalence of the partition's placed netlist, the last of the CI flow, with its RTL
ci-equiv:
	$(MAKE) --no-print-directory LEVEL=rxb_bank BUILD=$(CI_BANK) THREADS=$(CI_THREADS) NETLIST_STAGE=3_3_place netlist
	EQUIV_TOP=rxb_bank EQUIV_NETLIST=$(CI_BANK)/3_3_place.v EQUIV_WORK=build/equiv/rxb_bank EQUIV_WALL_S=900 \
	  EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" EQUIV_RTL="$(RTL_rxb_bank)" tools/equiv.sh

# Early sign-off of the placed partition and of the synthesized top
ci-early-bank:
	$(SIGNOFF) run signoff/rxb_bank.toml -j 4 --out build/signoff/ci_early_bank --early $(CI_BANK)/3_3_place.def

ci-early-top:
	$(MAKE) --no-print-directory LEVEL=rxb_top BUILD=$(CI_TOP) THREADS=$(CI_THREADS) synth
	$(SIGNOFF) run signoff/rxb_top.toml -j 4 --out build/signoff/ci_early_top --early $(CI_TOP)/synth.v

# Four-state reset simulation of the top
ci-fourstate:
	FOURSTATE_OUT=build/fourstate tools/fourstate.sh

# The own checks and the equivalence proof fail on their bad inputs
ci-cases:
	$(MAKE) --no-print-directory own-check-cases
	$(MAKE) --no-print-directory LEVEL=rxb_bank BUILD=$(CI_BANK) THREADS=$(CI_THREADS) NETLIST_STAGE=3_3_place equiv-cases
