# command queue model: calibration against the long workload and the sizing runs; outside CI
PYTHON ?= python3
CXX ?= g++
QUEUE_MODEL := build/queue_model
QUEUE_MODEL_CORE := $(QUEUE_MODEL)/queue_core.so
QUEUE_MODEL_JOBS ?= 3

# every set at several close intervals, then longer runs of the worst sets and of a hundred more
QUEUE_MODEL_SIZING_SETS := --sets-256 1000 --sets-full 200 --sets-repeat 200 --beats 32768 \
  --intervals-256 4096 1024 512 256 --intervals-full 4096 1024 768 512 --intervals-repeat 4096 1024
QUEUE_MODEL_SIZING := $(QUEUE_MODEL_SIZING_SETS) --organisation banked:4 shared:16 shared:24 shared:32
QUEUE_MODEL_LONG_SETS := --sets-256 100 --extra-256 949 831 957 790 --sets-full 50 --sets-repeat 0 --beats 131072 \
  --intervals-256 4096 1024 --intervals-full 4096 1024 --intervals-repeat
QUEUE_MODEL_LONG := $(QUEUE_MODEL_LONG_SETS) --organisation banked:4 shared:32

# pools of 256 entries or fewer in all, a pool per bus strip (four slices) or one for the engine
QUEUE_MODEL_POOLS := ideal:16:64:4 fifo:16:64:4 fifo:16:64:4:2 ideal:20:48:4 fifo:20:48:4 fifo:20:48:4:2 \
  ideal:24:32:4 fifo:24:32:4 fifo:24:32:4:2 ideal:16:128:8 fifo:16:128:8 fifo:16:128:8:2 \
  fifo:16:44:4:2 fifo:16:48:4:2 fifo:12:52:4:2 fifo:16:48:8:2
QUEUE_MODEL_POOL_SEARCH := ideal:16:4 fifo:16:4 fifo:16:4:2 ideal:20:4 fifo:20:4:2 ideal:24:4 fifo:24:4:2 \
  ideal:16:8 fifo:16:8:2 fifo:12:4:2 fifo:8:4:2
QUEUE_MODEL_WORST_SETS := --sets-256 0 --extra-256 949 831 957 790 --sets-full 0 --extra-full 74 --sets-repeat 0 \
  --beats 32768 --intervals-256 4096 1024 --intervals-full 4096 1024 --intervals-repeat

# the engine bench's long cases, compared close by close with the release 1.1 RTL
QUEUE_MODEL_BENCH_CASES := workload_long workload_every_slot workload_worst workload_even

# each latency that the calibration sets, one cycle either way
QUEUE_MODEL_BAD_SETTINGS := command_latency=3 command_latency=5 credit_latency=2 credit_latency=4 \
  close_wait=3 close_wait=5

.PHONY: queue-model queue-model-bench queue-model-bad-input queue-model-core queue-model-pool \
  queue-model-pool-bad-input

queue-model-core: $(QUEUE_MODEL_CORE)

$(QUEUE_MODEL_CORE): model/queue_core.cpp
	mkdir -p $(QUEUE_MODEL)
	$(CXX) -O2 -std=c++17 -shared -fPIC -Wall -o $@ $<

# release 1.0's long workload, on which the RTL's refused cycles were recorded
$(QUEUE_MODEL)/cases/release_1_0_long_stimulus.hex: tests/gen_engine_cases.py model/swag_model.py
	$(PYTHON) tests/gen_engine_cases.py --out $(QUEUE_MODEL)/cases release_1_0_long

$(QUEUE_MODEL)/cases/workload_long_stimulus.hex: tests/gen_engine_cases.py model/swag_model.py
	$(PYTHON) tests/gen_engine_cases.py --out $(QUEUE_MODEL)/cases $(QUEUE_MODEL_BENCH_CASES)

queue-model: $(QUEUE_MODEL_CORE) $(QUEUE_MODEL)/cases/release_1_0_long_stimulus.hex
	$(PYTHON) model/queue_model.py --core $(QUEUE_MODEL_CORE) calibrate --case $(QUEUE_MODEL)/cases
	$(PYTHON) model/queue_model.py --core $(QUEUE_MODEL_CORE) sizing --out $(QUEUE_MODEL)/sizing.json \
	  --jobs $(QUEUE_MODEL_JOBS) $(QUEUE_MODEL_SIZING)
	$(PYTHON) model/queue_model.py --core $(QUEUE_MODEL_CORE) sizing --out $(QUEUE_MODEL)/sizing_long.json \
	  --jobs $(QUEUE_MODEL_JOBS) $(QUEUE_MODEL_LONG)

queue-model-bench: $(QUEUE_MODEL_CORE) $(QUEUE_MODEL)/cases/workload_long_stimulus.hex
	$(PYTHON) model/queue_model.py --core $(QUEUE_MODEL_CORE) cases --case $(QUEUE_MODEL)/cases \
	  $(QUEUE_MODEL_BENCH_CASES)

# every setting must fail the calibration, as must banks of eight, which refuse almost nothing
queue-model-bad-input: $(QUEUE_MODEL_CORE) $(QUEUE_MODEL)/cases/release_1_0_long_stimulus.hex
	mkdir -p $(QUEUE_MODEL)/bad_input
	@passed=""; \
	for setting in $(QUEUE_MODEL_BAD_SETTINGS) organisation=banked:8; do \
	  case $$setting in \
	    organisation=*) change="--organisation $${setting#organisation=}" ;; \
	    *) change="--set $$setting" ;; \
	  esac; \
	  log=$(QUEUE_MODEL)/bad_input/$$setting.log; \
	  if $(PYTHON) model/queue_model.py --core $(QUEUE_MODEL_CORE) calibrate --case $(QUEUE_MODEL)/cases \
	    $$change > $$log 2>&1; then passed="$$passed $$setting"; fi; \
	  echo "$$setting: $$(tail -n 1 $$log)"; \
	done; \
	if [ -n "$$passed" ]; then echo "the calibration passed a model with$$passed"; exit 1; fi; \
	echo "every bad input failed the calibration"

# The worst sets run again with stage 1 learning of each move a cycle late, for an RTL that cannot
# announce a move a cycle ahead as the queue announces its pops.
queue-model-pool: $(QUEUE_MODEL_CORE) $(QUEUE_MODEL)/cases/release_1_0_long_stimulus.hex \
  $(QUEUE_MODEL)/cases/workload_long_stimulus.hex
	$(PYTHON) model/queue_model.py --core $(QUEUE_MODEL_CORE) pool-check --case $(QUEUE_MODEL)/cases
	$(PYTHON) model/queue_model.py --core $(QUEUE_MODEL_CORE) pool --out $(QUEUE_MODEL)/pool_worst.json \
	  --jobs $(QUEUE_MODEL_JOBS) $(QUEUE_MODEL_WORST_SETS) --organisation $(QUEUE_MODEL_POOLS) \
	  --search $(QUEUE_MODEL_POOL_SEARCH)
	$(PYTHON) model/queue_model.py --core $(QUEUE_MODEL_CORE) pool --out $(QUEUE_MODEL)/pool_worst_late.json \
	  --jobs $(QUEUE_MODEL_JOBS) $(QUEUE_MODEL_WORST_SETS) --organisation fifo:16:48:4:2 fifo:16:64:4:2 \
	  --search fifo:16:4:2 fifo:16:8:2 --set pool_late=1
	$(PYTHON) model/queue_model.py --core $(QUEUE_MODEL_CORE) pool --out $(QUEUE_MODEL)/pool.json \
	  --jobs $(QUEUE_MODEL_JOBS) $(QUEUE_MODEL_SIZING_SETS) --organisation $(QUEUE_MODEL_POOLS) \
	  --search $(QUEUE_MODEL_POOL_SEARCH)
	$(PYTHON) model/queue_model.py --core $(QUEUE_MODEL_CORE) pool --out $(QUEUE_MODEL)/pool_long.json \
	  --jobs $(QUEUE_MODEL_JOBS) $(QUEUE_MODEL_LONG_SETS) --organisation $(QUEUE_MODEL_POOLS) \
	  --search $(QUEUE_MODEL_POOL_SEARCH)

# a pool of the wrong size, an overflow queue in place of the ideal pool, and a port latency one cycle
# off must each fail the comparison with the shared queue
queue-model-pool-bad-input: $(QUEUE_MODEL_CORE) $(QUEUE_MODEL)/cases/release_1_0_long_stimulus.hex \
  $(QUEUE_MODEL)/cases/workload_long_stimulus.hex
	mkdir -p $(QUEUE_MODEL)/pool_bad_input
	@passed=""; \
	for setting in pool_size=4 pool=2 credit_latency=4; do \
	  log=$(QUEUE_MODEL)/pool_bad_input/$$setting.log; \
	  if $(PYTHON) model/queue_model.py --core $(QUEUE_MODEL_CORE) pool-check --case $(QUEUE_MODEL)/cases \
	    --set $$setting > $$log 2>&1; then passed="$$passed $$setting"; fi; \
	  echo "$$setting: $$(tail -n 1 $$log)"; \
	done; \
	if [ -n "$$passed" ]; then echo "the pool check passed a model with$$passed"; exit 1; fi; \
	echo "every bad input failed the pool check"
