# The simulator's two-state mode starts every flip-flop and memory of the design from the
# seed's values. Each run is judged by its pass line, because a failing bench exits with 0.
BENCH_SEEDS ?= 1 2 3 4 5
BENCH_RANDOM_RUNS ?= reset_random:core_port reset_random:together reset_min:together
BENCH_RANDOM := build/bench_random

.PHONY: bench-random
bench-random:
	@mkdir -p $(BENCH_RANDOM)
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
		> $(BENCH_RANDOM)/files.f
	@failed=0; \
	for run in $(BENCH_RANDOM_RUNS); do \
		for seed in $(BENCH_SEEDS); do \
			test=$${run%%:*}; \
			order=$${run##*:}; \
			log=$(BENCH_RANDOM)/$$test.$$order.$$seed.log; \
			timeout 900 $(SIM) sim -f $(BENCH_RANDOM)/files.f --top $(TOP)_tb --seed $$seed \
				--two-state=random:$$seed --two-state-module $(TOP) --threads 1 --build-threads $(THREADS) \
				--cache $(BENCH_RANDOM)/cache +test=$$test +reset_order=$$order > $$log 2>&1; \
			status=$$?; \
			if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
				echo "bench-random $$test $$order seed $$seed: pass"; \
			else \
				echo "bench-random $$test $$order seed $$seed: FAIL (exit $$status), see $$log"; \
				failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed
