.. ==========================================================================
.. flat_timing.rst  Flat timing against block budgets by mode
.. ==========================================================================

==================================================
Run record: flat timing against block budgets
==================================================

1. Run
======

``make timing-flat`` on the signed-off layouts and parasitics of both levels
(the whole runs of ``runs/full_pass.rst``), one session for each mode and
corner, before and after the two changes below. The partition's timing
checks were then run alone under the new shift budgets, with ``signoff run
signoff/hwd_regfile.toml --only slack,sdc,constrained,exceptions,clocks``.
Times are in ps, at SS and FF with 5% derates.

2. Outer edge
=============

Every outer-edge input row failed, by 59 to 120 ps, although the
partition kept about 150 ps (SS) and 420 ps (FF) of margin on those pins.
Each ``smN_`` port lies on its partition pin, so the outside share that the
check measured was only the top constraints' port driver and the offset
between the top's clock reference and the copy's registers. The check now
times such a pin at the port itself, which is the pin, against the copy's
mean register arrival, and judges only the partition's share there. The
rows of ``u_regfile1`` in the old and the new report at SS are shown below.

::

    copy         orient group          check      pins  arrival budget  outside   inside    slack  worst pin     result
    u_regfile1   R0    outer_inputs   setup   548/548    590.0    470   -120.0    155.4    128.1  wb_data[39]   FAIL
    u_regfile1   R0    outer_inputs   setup   548/548    495.8    470        -    153.9    128.1  wb_data[372]  PASS

The bad case of the check now has both copies' edge ports on their pins.
Their inputs take the whole 470 ps behind the top's port driver and must
pass, and the partition's own wire to ``ex_valid`` overruns its output
budget while the flat slack is met. The new check fails both copies'
``outer_outputs`` rows on the inside share (-48.3 ps) and passes the
inputs. The old check failed the inputs (-10.4 ps outside) and put the
output fault outside the partition (-178.1 ps), so the case now rejects it.

3. Shift budgets
================

The test ports carried the functional inner-edge budgets in shift, where
the period is 10 ns. The partition's shift constraints now budget them
again at 1,000 ps each way, from the top's chains to ``u_regfile1`` (570 ps
in and 610 ps out, derived in section 10 of the block specification). The
check reads each mode's constraints in the order the timer does, so a port
budgeted again leaves its common group and gets rows of its own
(``test_inputs``, ``test_outputs``). A second session of the bad case
budgets its launch input again at 20 ps and must fail both copies on it.

The partition's timing checks pass under the shift budgets, as below.

::

    PASS  slack        36 of 36 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed

The shift figures at SS are +8,556 ps of setup from ``scan_in[3]`` and
+8,622 ps to ``scan_out[5]``. At the top the test rows leave 458.0 ps
(inputs) and 480.6 ps (outputs) of the 1,000 ps at SS, both at
``u_regfile1``.

4. Results
==========

The verdicts of each session before and after are listed below, with the
failing rows.

============  ==========================================  ==========================================
Session       Before                                      After
============  ==========================================  ==========================================
func, SS      6 failed: four outer inputs (-72.3 to       2 failed: ``rel_ready`` of ``u_regfile3``
              -120.0), ``rel_ready`` of ``u_regfile3``    (-32.8), ``scan_in[7]`` of ``u_regfile1``
              (-32.8), ``scan_in[7]`` of ``u_regfile1``   (-42.0)
              (-42.0)
func, FF      4 failed: four outer inputs (-59.3 to       passed
              -67.4)
shift, SS     6 failed: as func at SS, with               1 failed: ``rel_ready`` of ``u_regfile3``
              ``scan_in[7]`` against 500 ps               (-32.8)
shift, FF     4 failed: four outer inputs                 passed
============  ==========================================  ==========================================

Setup (+63.7 at SS), hold (+9.9 at SS, +12.5 at FF) and the AXI-to-core
skew (-1.2 at SS, -9.6 at FF) are unchanged.

5. Release grant into u_regfile3
================================

The grant leaves the release arbiter at the south of the spine and crosses
it to ``u_regfile3``'s inner-edge pin at (200.313, 221.340) um. The wire runs
north on M5 near x = 162.7 um for about 150 um, then east on M6 and M4 for
38 um. The stages of the path at SS in mission mode are listed below. The
grant register is clocked 16.2 ps after the copy's mean register arrival.

======================================  ==================  ====================  ======
Stage                                   Cell                Placed at, um         ps
======================================  ==================  ====================  ======
``u_spine.u_release.rel_ready[3]``      SDFHx1, fanout 7    (161.838, 70.740)     117.6
``_11139_``, inverter                   INVx1, fanout 3     (162.000, 72.360)     61.7
``load_slew3795``                       BUFx2               (162.486, 87.210)     81.8
``rebuffer270``                         BUFx2 (SLVT)        (162.594, 131.490)    55.4
``load_slew3939``                       BUFx2, fanout 4     (162.540, 184.950)    93.9
``rebuffer271``                         BUFx3               (162.054, 220.860)    87.5
wire to ``u_regfile3/rebuffer5446``     --                  --                    18.7
total from the grant register's clock                                             516.6
======================================  ==================  ====================  ======

Against the derivation in section 10 of the block specification, the
register's clock-to-output is 17.6 ps over, and the inverter, the four
repeaters and 188 um of wire take 399 ps against 160 ps for a buffer and
150 um with one repeater. ``load_slew3939`` also drives the three
release-slot multiplexers (``_13929_``, ``_13931_``, ``_13933_``) that the
placer put beside the pin at y = 221 um. The grant register's own input
has +89.0 ps, on the path from ``u_regfile3``'s ``rel_valid`` down the
spine.

The row can be mended at the top in one of these ways, none of them run.
The partition's branch can get its own stronger inverter at the grant
register and BUFx4 repeaters about 50 um apart, with the multiplexers
taken off it. Faster cells on that chain alone are estimated to gain more
than the 32.8 ps needed. The grant register can also move north, but
every micrometre moves about 2 ps from its output to its input. It must
move at least about 15 um to meet the budget and can move at most about
40 um before its +89.0 ps input runs out, so a copy of it at the pin
would fail its input. The top's own repair does not see the budget,
because it closes against the partition's timing view, where the path
has +187.9 ps.

6. Open and unchecked
=====================

The scan input row of ``u_regfile1`` still fails in mission mode at SS,
against the functional budget. That budget comes from the partition's
common constraints, which also time the scan input pin while ``scan_en``
is held low. The mending options in section 5 are estimates. The whole
sign-off of either level was not run again.

7. The partition's views and the clock port's driving cell
==========================================================

The partition's constraints give every input a BUFx4 driving cell
(``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]``),
``core_clk`` too, and a timing model written from them could fold that
cell's delay into its arcs and hide hold at the top. On release 1.2's
routed partition (``final.odb`` and the views' ``hwd_regfile_FF.spef`` of
its release build) the FF view was written twice with
``write_timing_model``, in a session of that corner alone: once under the
release's constraints and once with the driving cell on ``[all_inputs
-no_clocks]``. The clock arrival at the reference register
(``u_crossbar_high.ex_opa[28]``) was 196.3 ps with the driving cell and
182.4 ps without it, and the two views were the same byte for byte: their
arcs are tables over the clock pin's slew, which the top reads at its own
tree's slew. The driving cell names no library, so each corner's session
takes it from its own corner. The constraints stay as they are.

