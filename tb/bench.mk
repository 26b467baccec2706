# bench runs outside the sign-off command

# The sizing package is copied with STAGE_BYTES changed, so the rtl keeps
# its own depth. 62 bytes is the functional floor of the specification.
BENCH_FLOOR_BYTES ?= 62
BENCH_FLOOR_RUNS ?=
BENCH_FLOOR_BUILD ?= build/bench_floor

.PHONY: bench-floor bench-random bench-assert

# every run at the design's depth with the design's assertions on, which the
# sign-off command's bench build leaves off
bench-assert:
	$(PYTHON) tb/run_bench.py --build build/bench_assert

bench-floor:
	$(PYTHON) tb/run_bench.py --build $(BENCH_FLOOR_BUILD) --stage-bytes $(BENCH_FLOOR_BYTES) $(BENCH_FLOOR_RUNS)

# every run from a random start state of the design
BENCH_SEED ?= 1

bench-random:
	$(PYTHON) tb/run_bench.py --build build/bench_random --random-start $(BENCH_SEED)
