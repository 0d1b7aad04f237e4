MODEL_GOAL := $(.DEFAULT_GOAL)
MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# a run is MODEL or MODEL@DEPTH, the second with the model's DEPTH set to the slots per bank
QUEUE_DEPTHS := 5 6
MODEL_RUNS := request_order $(addprefix queue_pipeline@,$(QUEUE_DEPTHS))

# the queue pipeline at 6 slots takes over 10 minutes with 2 threads
MODEL_TIMEOUT_queue_pipeline := 900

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
  queue_pipeline@5:1:port request enqueued twice | \
  queue_pipeline@5:2:descriptor taken twice | \
  queue_pipeline@5:3:descriptor enters the head out of slot order | \
  queue_pipeline@5:4:descriptor memory read in the cycle it is written | \
  queue_pipeline@5:5:slot release missed | \
  queue_pipeline@5:6:port request passed over by the round-robin twice | \
  queue_pipeline@5:7:refill not started within one clk_h cycle | \
  queue_pipeline@5:8:slot reserved while it holds a descriptor | \
  queue_pipeline@6:9:stored descriptors follow the read index | \
  queue_pipeline@4:10:cover "full bank with a request held back" not hit | \
  queue_pipeline@4:10:cover "full bank with its stored run across the wrap" not hit

# model_run RUN FAULT NAME writes NAME.m with FAULT and DEPTH set, and leaves NAME.log, NAME.status (2 if it could
# not be built) and NAME.time
MODEL_RUN = model_run() { \
  echo 2 > $(MODEL_BUILD)/$$3.status; \
  echo 'not run' > $(MODEL_BUILD)/$$3.time; \
  model=$${1%@*}; \
  timeout=$(MODEL_TIMEOUT); \
  [ $$model != queue_pipeline ] || timeout=$(MODEL_TIMEOUT_queue_pipeline); \
  sed "s/^  FAULT: 0;$$/  FAULT: $$2;/" $(MODEL_DIR)/$$model.m > $(MODEL_BUILD)/$$3.m; \
  if ! grep -q "^  FAULT: $$2;$$" $(MODEL_BUILD)/$$3.m; then \
    echo "model $$1: no FAULT constant to set" > $(MODEL_BUILD)/$$3.log; return 0; \
  fi; \
  case $$1 in *@*) \
    depth=$$(echo $$1 | cut -d @ -f 2); \
    sed -i "s/^  DEPTH: [0-9]*;$$/  DEPTH: $$depth;/" $(MODEL_BUILD)/$$3.m; \
    if ! grep -q "^  DEPTH: $$depth;$$" $(MODEL_BUILD)/$$3.m; then \
      echo "model $$1: no DEPTH constant to set" > $(MODEL_BUILD)/$$3.log; return 0; \
    fi;; \
  esac; \
  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$$3.c $(MODEL_BUILD)/$$3.m \
    > $(MODEL_BUILD)/$$3.log 2>&1 \
    && cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$3 $(MODEL_BUILD)/$$3.c -lpthread >> $(MODEL_BUILD)/$$3.log 2>&1 \
    || return 0; \
  start=$$(date +%s); \
  status=0; \
  timeout $$timeout $(MODEL_BUILD)/$$3 > $(MODEL_BUILD)/$$3.log 2>&1 || status=$$?; \
  echo "$$(( $$(date +%s) - start )) s" > $(MODEL_BUILD)/$$3.time; \
  echo $$status > $(MODEL_BUILD)/$$3.status; \
}

.PHONY: model model-faults model-install

model-install:
	apt-get install -y rumur

model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (make model-install)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@$(MODEL_RUN); \
	failed=0; \
	for run in $(MODEL_RUNS); do \
	  m=$$(echo $$run | tr @ _); \
	  model_run $$run 0 $$m; \
	  status=$$(cat $(MODEL_BUILD)/$$m.status); \
	  if [ "$$status" = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$m.log; then \
	    states=$$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$$m.log | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$$//'); \
	    echo "model $$run: pass, $$states in $$(cat $(MODEL_BUILD)/$$m.time)"; \
	  elif [ "$$status" = 124 ]; then \
	    echo "model $$run: FAIL, time-out after $$(cat $(MODEL_BUILD)/$$m.time)"; failed=1; \
	  else \
	    echo "model $$run: FAIL, exit status $$status, see $(MODEL_BUILD)/$$m.log"; \
	    grep -E 'failed|violated|deadlock|not hit|FAULT|DEPTH' $(MODEL_BUILD)/$$m.log | head -3; failed=1; \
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
	  name=$$(echo $$m | tr @ _)_fault$$f; \
	  model_run $$m $$f $$name; \
	  status=$$(cat $(MODEL_BUILD)/$$name.status); \
	  if [ "$$status" = 1 ] && grep -qF -- "$$check" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$m fault $$f: caught, $$check, $$(cat $(MODEL_BUILD)/$$name.time)"; \
	  else \
	    echo "model $$m fault $$f: FAIL, not caught by '$$check' (exit status $$status), see $(MODEL_BUILD)/$$name.log"; \
	    grep -E 'failed|violated|deadlock|not hit|FAULT|DEPTH' $(MODEL_BUILD)/$$name.log | head -3; failed=1; \
	  fi; \
	done < $(MODEL_BUILD)/faults.list; \
	exit $$failed

# an include must not change the including makefile's default goal
.DEFAULT_GOAL := $(MODEL_GOAL)
