===========
Release 1.0
===========

Release 1.0 is commit 36047bd, whose layout is that of 9b20a3e. On a clean
checkout of it, with an empty build folder, we ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release``. The target built the layout, extracted the parasitics,
built every hand-off view (``make handoff``), ran the sign-off command with the
release bars, and then the project's own checks. The whole target took 82
minutes, with 4 sign-off jobs. The record check compared the run's figures with the
``runs/signoff.csv`` of that commit, which the run of df35761 had written
(``runs/fourth_pass.rst``). The flow built a ``final.def`` byte for byte equal to
the one of the working build that the views and the documents were taken from.

Sign-off
========

::

  PASS  rebuilt      5 of 5 items passed, 9 s
  PASS  slack        42 of 42 items passed, 620 s
  PASS  drc          3 of 3 items passed, 2360 s
  PASS  mutants      2 of 2 items passed, 2357 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
  PASS  rtl          7 of 7 items passed, 2843 s
  PASS  faults       8 of 8 items passed, 66 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_tx_gbps=576 bench_rx_gbps=576 bench_cycles=20992 synth_cells=58239 die_area_um2=60519
    core_area_um2=58394 cell_area_um2=10958 wire_length_um=1.1713e+06 power_mw=126.82 period_ns=0.8889
    setup_slack_ns=0.094305 hold_slack_ns=0.006569
  SIGNOFF PASS balonne_llr: 31 passed; not applicable: frozen, antenna, levels

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    SS      +0.094    +0.023
func    TT      +0.246    +0.013
func    FF      +0.294    +0.007
shift   SS      +2.262    +0.023
shift   TT      +2.334    +0.013
shift   FF      +2.372    +0.007
======  ======  ========  ========

Slack in ns with extracted parasitics and 5% OCV. The worst setup path at SS runs
from ``u_repair_engine.bank[1].returned[3]`` to ``u_repair_engine.u_crc.term[4]``,
and the worst hold at FF from ``u_group_buffer.bank1_read_data[108]`` to the scan
input of ``bank1_read_data[130]``. Static drop was 1.56% (10.9 mV) on VDD and 1.54%
(10.8 mV) on VSS, against 3%. Power at TT on the workload's activity was 126.8 mW,
67.4 mW of it in the macros (40 mW of them the 5 mW allowance a macro) and 1.1 mW
in leakage. The DRC deck ran on 128 of the die's 638 windows, the rtl check rests
254 of 40,957 compare points on random cycles, and both say so in their notes. The
mutant survivors are the two of the framer that the testbench document explains.

Own checks
==========

Every own check passed. The clock check read sign-off's parasitics::

  insertion SS: least 302.7 ps at u_replay_buffer.u_bank1_low.u_macro/clk
  insertion SS: mean 317.6 ps over 12086 sinks
  insertion SS: most 342.7 ps at u_replay_buffer.bank0_row_q\[1\]$_DFF_P_/CLK
  sinks SS: 0 of 12086 outside 270 to 350 ps
  skew SS: 40.0 ps (at most 80)
  gates SS: framer 158.1, replay0 157.0, replay1 156.0, checker 150.8, group0 159.4, group1 157.2, repair 159.2 ps
  trunk spread SS: 8.6 ps at the gates (at most 25)
  gated share SS: 12046 of 12078 flops, 99.7% (at least 85%)
  insertion FF: least 196.0 ps at u_group_buffer.write1_data\[299\]$_DFFE_PP_/CLK
  insertion FF: most 221.7 ps at u_replay_buffer.bank0_row_q\[1\]$_DFF_P_/CLK
  skew FF: 25.7 ps (at most 80)
  trunk spread FF: 8.6 ps at the gates (at most 25)
  clock check: pass at SS and FF

The sinks include the eight macro clock pins. The other checks::

  scan shift: pass, 16 chains
  reset check: pass
  cells 73155 (taps, fillers and decaps aside)
  slvt 808, share 1.1% (at most 32%)
  utilization 57.0% (cells 10958 um2, macros 22344 um2, core 58394 um2)
  hold buffers named holdN: 6975 in all, 1255 in the fan-in of 2128 inputs of 8 macros, 552 of them right at the pins
  congested GCell edges: 122 in all, 0 over the macro rows
  congestion check: pass

Views
=====

``make handoff`` built ``balonne_llr.gds``, ``balonne_llr.lef``,
``balonne_llr_SS.lib``, ``_TT.lib`` and ``_FF.lib``, ``balonne_llr.v`` and
``balonne_llr_pg.v``, the SPEF of each corner, ``balonne_llr_func.sdc`` and
``balonne_llr_shift.sdc``, and ``balonne_llr_pins.csv`` into ``build/handoff/``.
Sign-off's rebuilt check found the committed LEF, Liberty views and pin order
equal to the built ones, and the view check passed::

  views timing SS: largest difference 1.17 ps (mac_rx_data[228] hold), tolerance 2.00 ps
  views timing TT: largest difference 0.65 ps (mac_rx_data[208] hold), tolerance 2.00 ps
  views timing FF: largest difference 0.48 ps (mac_rx_data[378] setup), tolerance 2.00 ps
  views LEF: size 280.530 by 215.730 um, 2245 signal pins, supply pins on 48 straps
  views LEF: PASS

Not run
=======

A separate ``make signoff`` without the release bars was not run on 36047bd; the
run above is that target with ``--release`` added. No parent design has read the
views yet, and ``make model`` was last run on 3a4fd55, whose protocol rules the
RTL still follows.
