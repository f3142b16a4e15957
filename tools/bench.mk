# -----------------------------------------------------------------------------
# bench.mk : testbench runs in the simulator and Verilator
# -----------------------------------------------------------------------------

BENCH_BUILD := build/bench
BENCH_TESTS := directed random:1 random:2 workload stalls:3 reset:4 review corners:6

# The file list follows design.json: RTL, macro and clock-gate models, bench.
$(BENCH_BUILD)/files.f: $(call sum,design.json)
	mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('design.json')); \
	    print('\n'.join(d['files'] + ['tb/macros/fakeram_256x128.v', 'tb/macros/fakeregfile_128x64.v', \
	    'tb/cells/icg_model.v'] + d['bench']['files']))" > $@

.PHONY: bench bench-4state

# Two-state runs, built as the sign-off command builds the bench. The
# simulator prints its own report after the bench's last line.
bench: $(BENCH_BUILD)/files.f
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module rqp_tb -Mdir $(BENCH_BUILD)/obj -f $< > $(BENCH_BUILD)/build.log 2>&1 \
	    || (tail -20 $(BENCH_BUILD)/build.log; exit 1)
	for test in $(BENCH_TESTS); do \
	    name=$${test%%:*}; seed=$${test#*:}; [ "$$seed" = "$$test" ] && seed=1; \
	    $(BENCH_BUILD)/obj/Vrqp_tb +test=$$name +seed=$$seed +period_ns=1 > $(BENCH_BUILD)/$$name.$$seed.log 2>&1; \
	    grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/$$name.$$seed.log | tail -1 | grep -q '^BENCH PASS' \
	        || { echo "FAIL $$name seed $$seed"; tail -5 $(BENCH_BUILD)/$$name.$$seed.log; exit 1; }; \
	    echo "PASS $$name seed $$seed"; \
	done

# Four-state runs in Poppy
bench-4state: $(BENCH_BUILD)/files.f
	for test in $(BENCH_TESTS); do \
	    name=$${test%%:*}; seed=$${test#*:}; [ "$$seed" = "$$test" ] && seed=1; \
	    poppy sim -f $< --timescale 1ns/1ps --top rqp_tb --threads 2 --build-threads 2 \
	        --cache $(BENCH_BUILD)/poppy +test=$$name +seed=$$seed +period_ns=1 \
	        > $(BENCH_BUILD)/poppy.$$name.$$seed.log 2>&1 \
	        || { echo "FAIL $$name seed $$seed (four-state)"; tail -5 $(BENCH_BUILD)/poppy.$$name.$$seed.log; exit 1; }; \
	    echo "PASS $$name seed $$seed (four-state)"; \
	done
