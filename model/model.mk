MODEL_GOAL := $(.DEFAULT_GOAL)
MODEL_DIR := model
MODEL_BUILD := build/model
MODELS := request_order queue_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# broken variants, each with the check that must catch it
MODEL_FAULTS := \
  request_order:1:eligible request passed over in too many phases | \
  request_order:2:descriptor written out of slot order | \
  request_order:3:eligible request passed over in too many phases | \
  request_order:4:write data overwrites the data of a waiting write | \
  request_order:5:write data read from a slot the WRITE does not own | \
  request_order:6:issued slot is not in the head | \
  request_order:7:READ issued without a free read buffer entry | \
  request_order:8:deadlock | \
  request_order:9:slots released out of order | \
  queue_pipeline:1:port request enqueued twice | \
  queue_pipeline:2:descriptor taken twice | \
  queue_pipeline:3:descriptor enters the head out of slot order | \
  queue_pipeline:4:descriptor memory read in the cycle it is written | \
  queue_pipeline:5:slot release missed | \
  queue_pipeline:6:port request passed over by the round-robin twice | \
  queue_pipeline:7:refill not started within one clk_h cycle

# model_run SOURCE NAME leaves NAME.log, NAME.status (2 if it could not be built) and NAME.time
MODEL_RUN = model_run() { \
  echo 2 > $(MODEL_BUILD)/$$2.status; \
  echo 'not run' > $(MODEL_BUILD)/$$2.time; \
  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$$2.c $$1 \
    && cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$2 $(MODEL_BUILD)/$$2.c -lpthread \
    || return 0; \
  start=$$(date +%s); \
  status=0; \
  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$2 > $(MODEL_BUILD)/$$2.log 2>&1 || status=$$?; \
  echo "$$(( $$(date +%s) - start )) s" > $(MODEL_BUILD)/$$2.time; \
  echo $$status > $(MODEL_BUILD)/$$2.status; \
}

.PHONY: model model-faults model-install

model-install:
	apt-get install -y rumur

model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (make model-install)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@$(MODEL_RUN); \
	failed=0; \
	for m in $(MODELS); do \
	  model_run $(MODEL_DIR)/$$m.m $$m; \
	  status=$$(cat $(MODEL_BUILD)/$$m.status); \
	  if [ "$$status" = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$m.log; then \
	    states=$$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$$m.log | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$$//'); \
	    echo "model $$m: pass, $$states in $$(cat $(MODEL_BUILD)/$$m.time)"; \
	  elif [ "$$status" = 124 ]; then \
	    echo "model $$m: FAIL, time-out after $(MODEL_TIMEOUT) s"; failed=1; \
	  else \
	    echo "model $$m: FAIL, exit status $$status, see $(MODEL_BUILD)/$$m.log"; \
	    grep -E 'failed|violated|deadlock' $(MODEL_BUILD)/$$m.log | head -3; failed=1; \
	  fi; \
	done; \
	exit $$failed

# every broken variant must fail, on its own check and within the time limit
model-faults:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (make model-install)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@$(MODEL_RUN); \
	failed=0; \
	printf '%s\n' '$(MODEL_FAULTS)' | tr '|' '\n' | sed 's/^ *//; s/ *$$//' > $(MODEL_BUILD)/faults.list; \
	while IFS=: read -r m f check; do \
	  name=$${m}_fault$$f; \
	  sed "s/^  FAULT: 0;$$/  FAULT: $$f;/" $(MODEL_DIR)/$$m.m > $(MODEL_BUILD)/$$name.m; \
	  if ! grep -q "^  FAULT: $$f;$$" $(MODEL_BUILD)/$$name.m; then \
	    echo "model $$m fault $$f: FAIL, no FAULT constant to set"; failed=1; continue; \
	  fi; \
	  model_run $(MODEL_BUILD)/$$name.m $$name; \
	  status=$$(cat $(MODEL_BUILD)/$$name.status); \
	  if [ "$$status" = 1 ] && grep -qF -- "$$check" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$m fault $$f: caught, $$check, $$(cat $(MODEL_BUILD)/$$name.time)"; \
	  else \
	    echo "model $$m fault $$f: FAIL, not caught by '$$check' (exit status $$status), see $(MODEL_BUILD)/$$name.log"; \
	    grep -E 'failed|violated|deadlock' $(MODEL_BUILD)/$$name.log | head -3; failed=1; \
	  fi; \
	done < $(MODEL_BUILD)/faults.list; \
	exit $$failed

# an include must not change the including makefile's default goal
.DEFAULT_GOAL := $(MODEL_GOAL)
