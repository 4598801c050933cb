# Murphi models of the retransmit protocol, run outside CI

MODEL_DIR := build/model
MODEL_SECONDS := 300
MODEL_THREADS := 4
MESSAGES_FAULTS := 1 2 3 4 5 6
PIPELINE_FAULTS := 1 2 3

.PHONY: model model-faults model-rumur

model-rumur:
	@command -v rumur >/dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	mkdir -p $(MODEL_DIR)

# Every model must finish clean: a failed property, a deadlock, a crash or
# the time limit fails the target.
model: model-rumur
	@set -e; for name in messages pipeline; do \
	  rumur --colour off --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c model/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -A2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name FAILED (exit $$status), see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	  echo "model $$name passed"; \
	done

# Each fault must give a counterexample. A variant that runs clean, does not
# build or runs out of time fails the target.
model-faults: model-rumur
	@set -e; for variant in $(foreach f,$(MESSAGES_FAULTS),messages:$(f)) $(foreach f,$(PIPELINE_FAULTS),pipeline:$(f)); do \
	  name=$${variant%:*}; fault=$${variant#*:}; base=$(MODEL_DIR)/$$name-fault$$fault; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' model/$$name.m > $$base.m; \
	  grep -q '^  FAULT: '$$fault';' $$base.m; \
	  rumur --colour off --threads $(MODEL_THREADS) --output $$base.c $$base.m; \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error trace for the error' $$base.log; then \
	    echo "model $$name fault $$fault FAILED: no counterexample (exit $$status)"; exit 1; \
	  fi; \
	  echo "model $$name fault $$fault: $$(grep -A2 'error trace for the error' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
