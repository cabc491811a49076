# Benches of release 1.2 on the patched copy: release 1.1's top bench, unit
# benches and wake bench as the patch leaves them, and the stop-on-error bench,
# which only the patched copy uses. They are built as bench-wake builds its
# bench. The copy's benches run inside the copy, so that they read its case
# files; the stop bench runs from the root and reads eco/cases.
ECO_BENCH := build/eco/bench
ECO_BENCH_SRC ?= $(ECO_SRC)
ECO_BENCH_OUT ?= $(ECO_BENCH)
STOP_BENCH := eco/bench/dmm_stop_tb.sv
# threads of each bench build; the planted faults build four at once
ECO_BENCH_THREADS ?= 4
STOP_RUNS := back_to_back late_vertices resume stray_and_drop write_at_stop no_stop resets_stopped every_flag
# the unit benches with their one run each, as the sign-off configuration lists them
ECO_UNIT_BENCHES := dmm_accum_tb dmm_front_tb dmm_dir_tb dmm_spass_leaf_tb dmm_result_tb dmm_cdc_tb

# read when a recipe runs, after the copy is laid out
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(ECO_BENCH_SRC))
ECO_TOP_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["bench"]["files"]))' $(ECO_BENCH_SRC))
ECO_TOP_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(a.removeprefix("+test=") for a in json.load(open(sys.argv[1] + "/design.json"))["bench"]["plusargs"]))' $(ECO_BENCH_SRC))
ECO_DESIGN = $(ECO_BENCH_SRC)/tb/cells/clock_gates.sv $(ECO_RTL) $(sort $(wildcard $(ECO_BENCH_SRC)/rtl/models/*.sv))

# eco_bench NAME TOP FILES FOLDER RUNS ARGUMENTS: builds the bench and runs it
# in FOLDER once for each word of RUNS, with ARGUMENTS in which RUN stands for
# the word; a run passes when it exits 0 and its last line is BENCH PASS
define eco_bench
	@mkdir -p $(ECO_BENCH_OUT)/$(1)
	@printf '%s\n' $(3) > $(ECO_BENCH_OUT)/$(1)/files.f
	@$(call need,$(3))
	sed 's/^/eco_bench: $(1): read /' $(ECO_BENCH_OUT)/$(1)/files.f
	verilator --binary --timing -j $(ECO_BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(2) -Mdir $(ECO_BENCH_OUT)/$(1)/obj \
		-f $(ECO_BENCH_OUT)/$(1)/files.f > $(ECO_BENCH_OUT)/$(1)/build.log 2>&1 \
		|| { tail -n 20 $(ECO_BENCH_OUT)/$(1)/build.log; echo "eco_bench: $(1) FAIL, the bench does not build"; exit 1; }
	status=0; out=$(abspath $(ECO_BENCH_OUT)/$(1)); for run in $(5); do \
		start=$$(date +%s.%N); \
		(cd $(4) && timeout 120 $$out/obj/V$(2) $$(echo '$(6)' | sed "s/RUN/$$run/g") +period_ns=1.111 > $$out/$$run.log 2>&1); code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$code -eq 0 ] && ! grep -q '^BENCH FAIL' $$out/$$run.log && [ "$$(grep -v '^- ' $$out/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			printf 'eco_bench: $(1) %s PASS in %.2f s\n' $$run $$seconds; \
		else \
			printf 'eco_bench: $(1) %s FAIL in %.2f s, log %s\n' $$run $$seconds $(ECO_BENCH_OUT)/$(1)/$$run.log; \
			grep -m 3 'error:' $$out/$$run.log | sed "s/^/eco_bench: $(1) $$run: /"; status=1; \
		fi; \
	done; exit $$status
endef

.PHONY: eco-bench eco-bench-top eco-bench-units eco-bench-wake eco-bench-stop test-eco-bench-faults
eco-bench: eco-copy
	status=0; for bench in top units wake stop; do \
		$(MAKE) --no-print-directory eco-bench-$$bench || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco_bench: FAIL, a bench of the patched copy did not pass"; exit 1; fi; \
	echo "eco_bench: PASS"

eco-bench-top: eco-copy
	$(call eco_bench,top,foulard_dmm_tb,$(ECO_DESIGN) $(ECO_TOP_BENCH),$(ECO_BENCH_SRC),$(ECO_TOP_RUNS),+test=RUN)

eco-bench-units: eco-copy
	status=0; for bench in $(ECO_UNIT_BENCHES); do \
		$(MAKE) --no-print-directory eco-bench-unit ECO_UNIT=$$bench || status=1; \
	done; exit $$status

.PHONY: eco-bench-unit
eco-bench-unit:
	$(call eco_bench,$(ECO_UNIT),$(ECO_UNIT),$(ECO_DESIGN) $(ECO_BENCH_SRC)/tb/unit/$(ECO_UNIT).sv,$(ECO_BENCH_SRC),seed1,+seed=1)

eco-bench-wake: eco-copy
	$(call eco_bench,wake,dmm_wake_tb,$(ECO_DESIGN) $(ECO_BENCH_SRC)/tb/dmm_tb_pkg.sv $(ECO_BENCH_SRC)/$(WAKE_BENCH),$(ECO_BENCH_SRC),$(WAKE_RUNS),+test=RUN +seed=1)

eco-bench-stop: eco-copy
	$(call eco_bench,stop,dmm_stop_tb,$(ECO_DESIGN) $(ECO_BENCH_SRC)/tb/dmm_tb_pkg.sv $(STOP_BENCH),.,$(STOP_RUNS),+test=RUN +seed=1)

# Faults planted one at a time in a copy of the patched copy, each a patch in
# eco/faults/ whose header names the run that must fail on it and a message
# that the run's log must hold. The four benches build at once, and their
# makes take the patched copy as laid (-o), so that none lays it again under
# another.
ECO_FAULTS := stop_at_end_sent write_wins stop_on_stray flush_at_stop
test-eco-bench-faults: eco-copy
	status=0; for fault in $(ECO_FAULTS); do \
		folder=$(ECO_BENCH)/faults/$$fault; \
		rm -rf $$folder; mkdir -p $$folder; cp -r $(ECO_SRC) $$folder/src; \
		echo "$@: read eco/faults/$$fault.patch"; \
		if ! patch -d $$folder/src -p1 --no-backup-if-mismatch --quiet < eco/faults/$$fault.patch \
			|| diff -rq $(ECO_SRC)/rtl $$folder/src/rtl > /dev/null; then \
			echo "$@: fault $$fault was not planted"; status=1; continue; \
		fi; \
		{ $(MAKE) --no-print-directory -o $(ECO_SRC)/inputs.sha256 -o $(ECO_SRC)/patched.sha256 eco-bench-stop ECO_BENCH_SRC=$$folder/src ECO_BENCH_OUT=$$folder ECO_BENCH_THREADS=2 > $$folder/bench.log 2>&1; \
			echo $$? > $$folder/bench.status; } & \
	done; \
	wait; \
	for fault in $(ECO_FAULTS); do \
		folder=$(ECO_BENCH)/faults/$$fault; \
		[ -f $$folder/bench.status ] || continue; \
		run=$$(sed -n 's/^Run: //p' eco/faults/$$fault.patch); \
		message=$$(sed -n 's/^Message: //p' eco/faults/$$fault.patch); \
		code=$$(cat $$folder/bench.status); \
		grep -E '^eco_bench: stop [a-z_]+ (PASS|FAIL)' $$folder/bench.log | sed "s/^/$@: $$fault: /"; \
		if [ $$code -eq 0 ]; then echo "$@: fault $$fault: the bench passed"; status=1; continue; fi; \
		if ! grep -q "^eco_bench: stop $$run FAIL" $$folder/bench.log; then \
			echo "$@: fault $$fault: run $$run did not fail"; status=1; \
		elif ! grep -qF -- "$$message" $$folder/stop/$$run.log; then \
			echo "$@: fault $$fault: the log of run $$run does not report '$$message'"; status=1; \
		else \
			echo "$@: fault $$fault: run $$run fails with '$$message'"; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, a planted fault was not caught by the run that must catch it"; exit 1; fi; \
	echo "$@: PASS, every planted fault failed the run that must catch it"
