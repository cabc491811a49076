Release 2.1: the benches at two lanes
=====================================

The derivative ``foulard_dmm_2l`` is release 2.0's RTL built with
``DMM_SHELL_LANES=2``. Its function groups were run on the RTL of commit
97714d7, with the locked benches, the unit benches and the two benches at the
ports, on 4 threads::

  signoff run signoff/foulard_dmm_2l.toml -j 4 --only lock,design,bench,coverage,mutants --out build/function_2l

The run took 14 minutes and ended ``SIGNOFF PARTIAL foulard_dmm_2l (not signed
off): 5 passed``, with no item failed::

  PASS  bench        13 of 13 items passed, 395 s
  PASS  coverage     3 of 3 items passed, 530 s
  PASS  mutants      2 of 2 items passed, 846 s
          note: survivor 13 (all): rtl/dmm_icg.sv:8: u_seq.unit_enable_spass stuck at 1 at pin ENA of u_unit_gate_spass.u_cell
          note: survivor 103 (control): rtl/dmm_tri_intake.sv:220: u_tri_intake.vs_read stuck at 1
          note: survivor 108 (control): rtl/dmm_seq.sv:492: 'unit_enable_result <= unit_reset | phase_d_next | ...' stuck at 1, in the logic of u_seq.unit_enable_result
  figures: bench_shell_lanes=2 bench_cluster_cycles=811 bench_load_start_ns=2807 bench_load_end_ns=10106 bench_idle_start_ns=10648 bench_idle_end_ns=14648

Cluster period
--------------

The bench read two lanes from ``STATUS`` and took the plan's period and S at
that count. The workload's median is 811 cycles (periods 810 to 812 after the
first two clusters), against the formula's 804 and the goal of 840. That is
seven cycles over the formula, against six at one lane (1,194 against 1,188).
Each per-cluster check of the run ``throughput`` passed:

.. list-table::
   :header-rows: 1

   * - Set
     - Release 2.0, one lane (formula)
     - Two lanes (formula)
   * - Alternating 32-vertex and full clusters, within 16 cycles
     - 1,194 (1,188) and 400 (409)
     - 811 (804) and 305 (313)
   * - Torus and grid strides, within 16 cycles and the goal
     - 1,193 to 1,194 (1,188), goal 1,207.5
     - 810 to 811 (804), goal 840

Survivors
---------

Coverage and the mutant bars are as release 2.0's or above. The draw at two
lanes holds the same four clock-only changes as release 2.0's, under other
numbers. Three survive: the lane's unit gate held open (13), the triangle
intake's vertex-store reads in every cycle (103, release 2.0's 104), and the
result unit's enable set at every edge (108, release 2.0's 109). Each changes
only which edges a clock gate passes, so no port shows it and no bench that
sign-off counts can catch it. The gate watch catches all three with the
derivative's design file and names each gate::

  test-gate-watch-mutants: mutant 13 caught, idle stretch: clock gate u_unit_gate_spass.u_cell clocks (enable 1, test enable 0)
  test-gate-watch-mutants: mutant 103 caught, triangle pass waiting for triangles: clock gate u_vstore_a.u_macro_gate.u_cell clocks (enable 1, test enable 0)
  test-gate-watch-mutants: mutant 108 caught, idle stretch: clock gate u_result.u_unit_gate.u_cell clocks (enable 1, test enable 0)
  test-gate-watch-mutants: PASS, every mutant caught but the listed misses: 105

Release 2.0's listed miss, the lane's first triangle-buffer entry gate held
open (103 there, 105 here), is caught at two lanes by the top bench's record
checks (run ``errors``). Lane 1 reads the triangle store in the cycles between
lane 0's reads, so the held-open entry register of lane 0 loads lane 1's
triangles and the leaf boxes come out wrong. The gate watch's runs fail on
the same records, which the test counts as the listed miss.

No unit bench could have taken a survivor. Sign-off plants each mutant in its
flattened copy of ``foulard_dmm`` and builds each unit bench from the
unchanged ``rtl/`` sources (``build/function_2l/mutants/bench4/build.log.cmd``),
so only the top bench, the wake-up bench and the stop-on-error bench can catch
a mutant. The unit benches count for coverage only. All benches together
reach 100% of lines and 99.37% of branches, the top bench alone 98.9% and
96.8%.

A second draw
-------------

A second draw (``--seed 2``, ``build/function_2l_seed2``) looked for survivors
in the second lane and in the leaf arbitration, and found none there. At two
lanes each lane offers its boxes in its own cycle of three, so the round-robin
order never decides a grant. The draw caught 27 of 30 and 18 of 20 and left
five survivors elsewhere in the RTL, which release 2.0 shares. Two of them
were a gap in the tests::

  note: survivor 23 (all): rtl/dmm_sram_256x128.sv:39: u_vstore_a.u_pending_gate.enable stuck at 0
  note: survivor 108 (control): rtl/dmm_sram_256x128.sv:39: u_vstore_a.u_pending_gate.enable inverted

``read_pending`` of a replica has no reset. Every mutant run starts from the
same random state, and the two mutants survived it, so ``read_pending``
started at 1 there. The stuck or inverted gate then held it at 1,
the read-data register loaded at every edge, and the ports saw the same words
as from loading after each read. From a start at 0 the register never loads
and the first positions are wrong. The wake-up bench's sign-off entry now has
a run of ``idle_start`` from an all-zero start (``+verilator+rand+reset+0``,
commit e1bd086) in all three configurations. The run passes on the design at
one and at two lanes, and fails on both mutants at two lanes::

  23,all,caught,"dmm_wake_tb.test=idle_start,seed=1,verilator+rand+reset+0",rtl/dmm_sram_256x128.sv:39: u_vstore_a.u_pending_gate.enable stuck at 0
  108,control,caught,"dmm_wake_tb.test=idle_start,seed=1,verilator+rand+reset+0",rtl/dmm_sram_256x128.sv:39: u_vstore_a.u_pending_gate.enable inverted

The other three stay, each with its reason in the project checks' section
"Surviving mutants": 3 (bank 1 read in every cycle of the direction pass,
power only), 26 (a redundant clear of a slot's loaded bit) and 97 (``presetn``
out of the reset of the crossing's ``pclk`` end, which no port shows while
both clocks run).

Simulations at two lanes
------------------------

Before commit f4613de the Makefile passed the design file's defines to
synthesis and the proofs only. With the derivative's design file the wake-up
and stop benches, the gate watch and the reset check therefore built one lane
and passed: the gate watch of the Makefile of 97714d7 printed ``FIGURE
shell_lanes 1`` and 1,194 cycles and watched 125 gates. The simulations of the
RTL now take the defines: ``+define+`` on the command line of the wake-up and
stop builds, and as the first line of the file lists of the gate watch and the
reset check. Both simulators take it either way. A wrong value
(``RTL_DEFINES=DMM_SHELL_LANES=bogus``) stops both at the package, the
wake-up bench's build with::

  %Error: rtl/dmm_pkg.sv:6:31: Can't find definition of variable: 'bogus'

The gate-watch mutants are numbered by the draw of the design in use (commit
bd44ee8), so that the test's lines name the derivative's numbers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``make check-gate-watch`` with the derivative's design file
     - one lane built: ``shell_lanes`` 1, 1,194 cycles, 125 gates (Makefile
       of 97714d7)
     - two lanes: ``shell_lanes`` 2, 135 gates, PASS (commit e1bd086)
   * - ``make bench-wake``, ``bench-stop`` with that design file
     - built at one lane
     - built at two lanes; 7 of 7 and 8 of 8 runs PASS
   * - Draw at two lanes, all and control (``build/function_2l``,
       ``build/function_2l_after``)
     - 29 of 30, 18 of 20 (97714d7)
     - 29 of 30, 18 of 20 (e1bd086); the same survivors
   * - Second draw at two lanes (``--seed 2``)
     - 27 of 30, 18 of 20; survivors 3, 23, 26, 97, 108
     - 28 of 30, 19 of 20; survivors 3, 26, 97
   * - Release 2.0's draw (``build/signoff_1ghz``,
       ``build/function_1ghz_after``)
     - 29 of 30, 17 of 20; coverage 100% and 99.37%
     - the same, with the same four survivors (e1bd086)

Not run or not judged
---------------------

Sign-off's ``gatesim`` needs the derivative's netlists and was not run. The
netlist half of ``make check-reset-x`` passed, but on a routed netlist of the
derivative that was still being built (sha256 99368d51d536), so it judges no
release layout. The second draw was not repeated for release 2.0, whose
numbers would differ. Survivors 13, 103 and 108 of the sign-off draw, and 3,
26 and 97 of the second draw, stay alive.
