===========
Release 1.1
===========

Release 1.1 is commit ac4a5be, whose layout is that of f1544e6. It carries the
receive fixes and the flow fixes of the fifth pass (``runs/fifth_pass.rst``). On
a clean checkout of it, with an empty build folder, we ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--release``. The target built the layout, extracted the
parasitics, built every hand-off view (``make handoff``), ran the sign-off command
with the release bars, and then the project's own checks. The whole target took
67 minutes, with 4 sign-off jobs, and exited 0. The record check compared the
run's figures with the ``runs/signoff.csv`` of that commit, which a run of our own
had written on the same layout. The flow built a ``final.def`` byte for byte equal
to the one of the working build that the views and the documents were taken from.

Sign-off
========

::

  PASS  rebuilt      5 of 5 items passed, 9 s
  PASS  slack        42 of 42 items passed, 485 s
  PASS  drc          3 of 3 items passed, 2423 s
  PASS  mutants      2 of 2 items passed, 2350 s
  PASS  rtl          7 of 7 items passed, 3357 s
  PASS  faults       8 of 8 items passed, 75 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_tx_gbps=576 bench_rx_gbps=576 bench_cycles=20992 synth_cells=57955 die_area_um2=60519
    core_area_um2=58394 cell_area_um2=10936 wire_length_um=1.1909e+06 power_mw=126.58 period_ns=0.8889
    setup_slack_ns=0.10114 hold_slack_ns=0.007468 timed_endpoints=54624 exceptions=18 excepted_endpoints=2751
    max_delays_ns=3.3889
  SIGNOFF PASS balonne_llr: 31 passed; not applicable: frozen, antenna, levels

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    SS      +0.101    +0.027
func    TT      +0.250    +0.016
func    FF      +0.303    +0.007
shift   SS      +2.293    +0.027
shift   TT      +2.353    +0.016
shift   FF      +2.384    +0.007
======  ======  ========  ========

Slack in ns with extracted parasitics and 5% OCV. Static drop was 1.95% (13.6 mV)
on VDD, worst at a buffer near (132.5, 75.9) um by the east edge of group bank 0's
low macro, and 1.80% (12.6 mV) on VSS, against 3%. On release 1.0 it was
1.56% and 1.54%. Power at TT on the workload's activity was 126.6 mW, 67.5 mW of it
in the macros (40 mW of them the 5 mW allowance a macro) and 1.1 mW in leakage.
The DRC deck ran on 128 of the die's 638 windows, the rtl check rests 251 of
40,957 compare points on random cycles, and both say so in their notes. Coverage
by the design's own bench was 99.6% of lines and 99.4% of branches, and 28 of 30
mutants were caught. The survivors are the two of the framer that the testbench
document explains.

Own checks
==========

Every own check passed. The clock check read sign-off's parasitics::

  insertion SS: least 297.2 ps at u_replay_buffer.u_bank1_low.u_macro/clk
  insertion SS: mean 320.6 ps over 12086 sinks
  insertion SS: most 339.2 ps at u_replay_buffer.bank0_fold_q\[4\]$_DFF_P_/CLK
  sinks SS: 0 of 12086 outside 270 to 350 ps
  skew SS: 42.0 ps (at most 80)
  gates SS: framer 149.7, replay0 149.3, replay1 141.9, checker 143.3, group0 150.2, group1 145.7, repair 148.7 ps
  trunk spread SS: 8.3 ps at the gates (at most 25)
  gated share SS: 12046 of 12078 flops, 99.7% (at least 85%)
  insertion FF: least 186.2 ps at u_replay_buffer.u_bank1_low.u_macro/clk
  insertion FF: most 225.3 ps at u_rx_checker.d2_data\[386\]$_DFF_P_/CLK
  skew FF: 39.1 ps (at most 80)
  trunk spread FF: 6.5 ps at the gates (at most 25)
  clock check: pass at SS and FF

The sinks include the eight macro clock pins. The other checks::

  scan shift: pass, 16 chains
  reset check: pass
  cells 72150 (taps, fillers and decaps aside)
  slvt 1203, share 1.7% (at most 32%)
  utilization 57.0% (cells 10936 um2, macros 22344 um2, core 58394 um2)
  hold buffers named holdN: 6651 in all, 886 in the fan-in of 2128 inputs of 8 macros, 492 of them right at the pins
  hold buffers by path   scan hop inside a region      0    272    272
  hold buffers by path   data between regions       1082     30   1112
  hold buffers by path   data inside a region         32      0     32
  hold buffers by path   macro input                 886      0    886
  hold buffers by path   port                       4333     16   4349
  congested GCell edges: 116 in all, 0 over the macro rows
  congestion check: pass

Views
=====

``make handoff`` built ``balonne_llr.gds``, ``balonne_llr.lef``,
``balonne_llr_SS.lib``, ``_TT.lib`` and ``_FF.lib``, ``balonne_llr.v`` and
``balonne_llr_pg.v``, the SPEF of each corner, ``balonne_llr_func.sdc`` and
``balonne_llr_shift.sdc``, and ``balonne_llr_pins.csv`` into ``build/handoff/``.
Sign-off's rebuilt check found the committed LEF, Liberty views and pin order
equal to the built ones, and the view check passed::

  views timing SS: largest difference 1.48 ps (mac_rx_data[178] setup), tolerance 2.00 ps
  views timing TT: largest difference 0.73 ps (mac_rx_data[178] hold), tolerance 2.00 ps
  views timing FF: largest difference 0.62 ps (mac_rx_data[178] hold), tolerance 2.00 ps
  views LEF: size 280.530 by 215.730 um, 2245 signal pins, supply pins on 48 straps
  views LEF: PASS

Not run
=======

A separate ``make signoff`` without the release bars was not run on ac4a5be; the
run above is that target with ``--release`` added. No parent design has read the
views yet. ``make model`` was last run on 3a4fd55. The models already kept the
pending claim across a NAK, and their sender keeps the admission rule, so R never
reaches F's slot there, and neither model changed.
