# Protocol and pipeline models

MODEL_DIR := models
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

# Faulty variants: name, model, BROKEN value, extra edit, expected failure
MODEL_FAULTS := \
  credit_transit:rxb_credit:1::manager.claims.within.the.pool \
  credit_limit:rxb_credit:2::reservation.increase.completes \
  credit_claim:rxb_credit:3::shared.slots.lent \
  sched_dr1:rxb_sched:1::exactly.one.owner \
  sched_dr2a:rxb_sched:2::pointer.read.of.a.slot.without \
  sched_dr2b:rxb_sched:3:SLOTS_PER_BANK:dropped.flit.is.not.the.next \
  sched_dr3:rxb_sched:4::meta.SRAM.used.twice \
  sched_epoch:rxb_sched:5::arrival.from.the.wrong.chain \
  sched_return:rxb_sched:6::pointer.read.of.a.slot.without

.PHONY: model model-faults

# Runs: name, model, slots per bank, depth bound (0 is none)
MODEL_RUNS := \
  rxb_credit:rxb_credit:4:0 \
  rxb_sched:rxb_sched:4:0 \
  rxb_sched_wide:rxb_sched:5:40

# Generate, compile and run each model
model:
	@mkdir -p $(MODEL_BUILD)
	@for run in $(MODEL_RUNS); do \
	  name=$$(echo $$run | cut -d: -f1); \
	  base=$$(echo $$run | cut -d: -f2); \
	  slots=$$(echo $$run | cut -d: -f3); \
	  bound=$$(echo $$run | cut -d: -f4); \
	  echo "model $$name: generating"; \
	  cp $(MODEL_DIR)/$$base.m $(MODEL_BUILD)/$$name.m; \
	  if [ $$bound -ne 0 ]; then \
	    sed -i -e "s/^  SLOTS_PER_BANK : 4;/  SLOTS_PER_BANK : $$slots;/" -e "/^liveness/,+1d" $(MODEL_BUILD)/$$name.m; fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --bound $$bound --quiet --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  echo "model $$name: checking"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
	  end=$$(date +%s); \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/model $$name: /"; \
	  if [ $$status -eq 124 ]; then echo "model $$name: FAIL, over $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -E "failed|violated|not hit" $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/model $$name: /"; \
	    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	  echo "model $$name: PASS in $$((end - start)) s"; \
	done

# Build each faulty variant and require the failure that it was made for.
# One thread keeps the search breadth first, so the trace is a shortest one.
model-faults:
	@mkdir -p $(MODEL_BUILD)
	@for fault in $(MODEL_FAULTS); do \
	  name=$$(echo $$fault | cut -d: -f1); \
	  base=$$(echo $$fault | cut -d: -f2); \
	  broken=$$(echo $$fault | cut -d: -f3); \
	  edit=$$(echo $$fault | cut -d: -f4); \
	  expect=$$(echo $$fault | cut -d: -f5 | tr . ' '); \
	  echo "fault $$name: building"; \
	  sed "s/^  BROKEN : 0;/  BROKEN : $$broken;/" $(MODEL_DIR)/$$base.m > $(MODEL_BUILD)/$$name.m; \
	  if [ "$$edit" = SLOTS_PER_BANK ]; then \
	    sed -i "s/^  SLOTS_PER_BANK : 4;/  SLOTS_PER_BANK : 5;/" $(MODEL_BUILD)/$$name.m; fi; \
	  grep -q "^  BROKEN : $$broken;" $(MODEL_BUILD)/$$name.m || { echo "fault $$name: FAIL, no switch"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --threads 1 --quiet --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "fault $$name: FAIL, not found"; exit 1; fi; \
	  awk '/error trace for|violated:/ {p = 1} p' $(MODEL_BUILD)/$$name.log | grep -q "$$expect" || \
	    { echo "fault $$name: FAIL, expected $$expect"; exit 1; }; \
	  steps=$$(awk '/error trace for|violated:/ {p = 1} p && /^Rule .* fired/' $(MODEL_BUILD)/$$name.log | wc -l); \
	  echo "fault $$name: found \"$$expect\" after $$steps steps"; \
	done
