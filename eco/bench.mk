# The patched copy's stop and wake benches, built and run as bench-stop and
# bench-wake build and run the released ones, from the copy's own RTL, models,
# package and benches. Sign-off runs them only in its coverage and mutant
# checks, so these give each run its own line. The stop bench binds the gate
# monitor, so its clear of ERRORS.stopped in idle also fails on any unit gate
# that clocks there.
ECO_STOP := $(ECO_CHECKS)/bench_stop
ECO_WAKE := $(ECO_CHECKS)/bench_wake
ECO_STOP_SOURCES = $(ECO_RTL_SOURCES_COPY)
ECO_STOP_PLUSARGS := +watch_gates

# The runs are short, so the bench is compiled at -O1 in split functions,
# which halves its build time.
ECO_STOP_BUILD_OPTIONS := --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1

# Sign-off's planted faults of ERRORS.stopped damage the copy and then run
# this target with ECO_BENCH_NEEDS empty, so that make cannot copy the
# sources again over the damage.
ECO_BENCH_NEEDS ?= $(ECO_SIGNOFF_DESIGN)
.PHONY: eco-bench-stop eco-bench-wake test-eco-gate-watch
eco-bench-stop: $(ECO_BENCH_NEEDS)
	$(MAKE) --no-print-directory bench-stop STOP=$(ECO_STOP) STOP_SOURCES="$(ECO_STOP_SOURCES)" \
		STOP_BENCH=$(ECO_SRC)/tests/bench/dmm_stop_tb.sv STOP_PACKAGE=$(ECO_SRC)/tb/dmm_tb_pkg.sv \
		STOP_CELLS=$(ECO_SRC)/tb/cells/clock_gates.sv STOP_MODELS="$(sort $(wildcard $(ECO_SRC)/rtl/models/*.sv))" \
		STOP_MONITOR=$(ECO_SRC)/tb/dmm_gate_monitor.sv STOP_PLUSARGS="$(ECO_STOP_PLUSARGS)" \
		STOP_BUILD_OPTIONS="$(ECO_STOP_BUILD_OPTIONS)"

eco-bench-wake: $(ECO_SIGNOFF_DESIGN)
	$(MAKE) --no-print-directory bench-wake WAKE=$(ECO_WAKE) WAKE_SOURCES="$(ECO_RTL_SOURCES_COPY)" \
		WAKE_BENCH=$(ECO_SRC)/tests/bench/dmm_wake_tb.sv WAKE_PACKAGE=$(ECO_SRC)/tb/dmm_tb_pkg.sv \
		WAKE_CELLS=$(ECO_SRC)/tb/cells/clock_gates.sv WAKE_MODELS="$(sort $(wildcard $(ECO_SRC)/rtl/models/*.sv))"

# The lane's unit gate held open by its test enable in a copy of the patched
# top: the stop bench's idle stretch must fail on it, both before and during
# the register accesses. The simulator stops at the first error unless its
# error limit is raised.
ECO_GATE_FAULT := $(ECO_CHECKS)/faults/gate_watch
test-eco-gate-watch: $(ECO_SIGNOFF_DESIGN)
	@mkdir -p $(ECO_GATE_FAULT)
	sed -f tests/cases/gates_open/foulard_dmm.sed $(ECO_SRC)/rtl/foulard_dmm.sv > $(ECO_GATE_FAULT)/foulard_dmm.sv
	! cmp -s $(ECO_SRC)/rtl/foulard_dmm.sv $(ECO_GATE_FAULT)/foulard_dmm.sv
	$(call expect_failure,$(MAKE) --no-print-directory eco-bench-stop ECO_STOP=$(ECO_GATE_FAULT) STOP_RUNS=resets_stopped \
		ECO_STOP_SOURCES="$(patsubst $(ECO_SRC)/rtl/foulard_dmm.sv,$(ECO_GATE_FAULT)/foulard_dmm.sv,$(ECO_RTL_SOURCES_COPY))" \
		ECO_STOP_PLUSARGS="+watch_gates +verilator+error+limit+10" > $(ECO_GATE_FAULT)/bench.log 2>&1,\
		$(ECO_GATE_FAULT)/resets_stopped.log,'idle stretch: clock gate u_unit_gate_spass.u_cell clocks' \
		'register access in idle: clock gate u_unit_gate_spass.u_cell clocks' 'BENCH FAIL')

# The patched copy's stop bench on the ECO netlist, with the cell models of
# the checks in place of the RTL: every run of item "stop record" of the
# interface specification on the layout's own gates.
ECO_STOP_NETLIST := $(ECO_CHECKS)/bench_stop_netlist
.PHONY: eco-bench-stop-netlist
eco-bench-stop-netlist: $(ECO_SIGNOFF_DESIGN) $(CELL_MODELS) $(PHYSICAL_MODELS)
	@$(call need,$(ECO_NETLIST))
	$(MAKE) --no-print-directory bench-stop STOP=$(ECO_STOP_NETLIST) STOP_SOURCES="$(CELL_MODELS) $(PHYSICAL_MODELS) $(ECO_NETLIST)" \
		STOP_BENCH=$(ECO_SRC)/tests/bench/dmm_stop_tb.sv STOP_PACKAGE=$(ECO_SRC)/tb/dmm_tb_pkg.sv \
		STOP_CELLS="$(sort $(wildcard $(ECO_SRC)/tb/cells/*.sv))" STOP_MODELS="$(sort $(wildcard $(ECO_SRC)/rtl/models/*.sv))"
