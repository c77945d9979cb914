===========================
Release 1.3: the spare cells
===========================

Release 1.3 is release 1.2's routed layout with 841 spare cells added in free
sites and ``wait_lapped`` turned into a scan flop on a chain. Nothing in the
function changed, so the RTL, testbench and synthesis netlist of release 1.2
still apply, and sign-off holds the new layout to them. The plan is in the
specification, section "Spare cells". Release 1.1's and 1.2's files are as they
were, and ``make signoff`` builds and signs off all three layouts.

The stage
=========

``make spares`` reads the ECO's ``final.odb`` and runs ``flow/spares.tcl`` with the
plan in ``flow/spares_plan.tcl``. The stage removes the fillers and makes
``wait_lapped`` again as an SDFHx1 under its own name, with its clock, data and
output nets. It traces the 16 chains from their outputs and stitches the flop into
the link of its own tree that adds the least wire. It then finds the cluster
points from the macros' places, adds the gates, the flops on their leaves and in
their chains, and the ties, and locks every other cell around detailed placement.
Only the 346 touched nets are routed again. The stage then repairs, refills and
writes the database. It takes under a minute::

  spares: 404 clock leaves with flops
  spares: chains of 786 786 786 786 786 786 786 786 785 785 785 785 785 785 785 785 flops
  spares: u_group_buffer.wait_lapped$_DFF_P_ in chain 3 between u_rx_checker.en_checker$_DFF_P_ and u_group_buffer.en_group1$_DFF_P_
  spares: 29 clusters
  [WARNING DPL-9537] On the routed layout 15 cell(s) moved over 12 rows, spare_18_NOR3x1_0 by 5.6 um, since no place was free nearer.
  [INFO DRT-0199]   Number of violations = 0.
  antenna violations 0
  spares: cells added 841 removed 0 resized 1 moved 0, nets rerouted 692, nets touched 346

The repair found nothing to do. The stage's own timing report read setup +94.2 ps
and hold +7.2 ps on its estimated parasitics. The stage gives the same DEF on
every run (same checksum on two runs).

``wait_lapped`` shares its tree, the ungated clk_port root, with the enable flops
of chain 3, so it sits between two of them and needs no lockup latch. Chain 3
then holds 791 flops.

The plan's figures
==================

``make check-spares`` (``flow/check_spares.tcl``) measures the layout against the
plan and fails when a figure misses. It failed as it must on release 1.2's layout,
which has no spares, and on a copy with cluster 00's two AO22 gates removed,
which sign-off also plants as the fault ``spare_cluster_short``::

  spare check: FAIL: AO22x1: cluster 00 holds 0, plan 2 (2 misses)

On release 1.3's layout:

=======================================  ==================  ==================
Figure                                   Target              Measured
=======================================  ==================  ==================
Clusters                                 29                  29
Gates of each kind, each cluster         as the plan         as the plan (667)
Spare flops, each on a chain             58                  58
Tie cells                                116                 116
Reach of each gate kind                  45 um or less       39.2 to 42.6 um
Reach of a spare flop                    60 um or less       54.3 um
Spare flop to its leaf driver            10 um or less       4.4 um at most
Longest scan chain                       800 flops or less   794 flops
Spare flops' insertion at SS             270 to 350 ps       309.5 to 337.7 ps
Spare flops' insertion at FF             reported            195.7 to 222.0 ps
=======================================  ==================  ==================

The reach is taken over the four clusters nearest each of the 72,155 logic cells,
so it can read high but never low. The worst cells are port buffers and hold
buffers along the die's edges. The insertion covers the 57 spare flops on
clk_port, from the clock check on sign-off's parasitics. The 58th is on hclk,
whose tree the clock check does not walk. The flops' trees are the framer (6),
replay bank 0 (5), replay bank 1 (11), checker (9), group bank 0 (8), group bank 1
(8), repair (9), the clk_port root (1) and hclk (1). The chains took 0 to 9
spare flops each.

Frozen figures
==============

The goals of ``signoff/balonne_llr_spares.toml`` follow from the plan. The 841
cells are 29 clusters of 23 gates, two flops and four ties, and each of the 59 new
scan links may get one repeater, so at most 900 cells are added. Nothing is
removed, since ``wait_lapped`` is made again under its name. Each of the 179 nets
that gain or change a load may get a resized driver, and ``wait_lapped`` itself
changes size. Those nets are the leaf, scan input and enable of each spare flop,
and the clock, data, output, scan input and enable of ``wait_lapped``. That gives
at most 180 resized cells. Only ``wait_lapped`` moves, since its scan flop is
wider. The stage touches 353 nets at most (174 new ones, 116 tie nets and 58 flop
outputs, and the 179 changed ones), and with up to three neighbours each that
allows 1,412 rerouted nets.

==================  =====  ========
Figure              Goal   Measured
==================  =====  ========
cells_added         900    841
cells_removed       0      0
cells_resized       180    1
cells_moved         1      1
nets_rerouted       1,412  826
==================  =====  ========

Ports, pins, pin order, outline, clock tree, placement and logic are kept. The
except list names the spares, ``wait_lapped`` and the 59 registers whose scan
input now comes from a new link. The stage lists those links in
``reports/spares_links.txt``. Logic is judged on every other cell. Base layers
change by design, since the spares are new cells.

Sign-off
========

Release 1.3 is commit e73095b. ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
on a clean checkout of it, with an empty build folder, built the three layouts in
13 minutes and signed off the three levels two at a time (three cores each, 38.6
GB of memory at most). It ended with exit 0 after 123 minutes::

  release: SIGNOFF PASS balonne_llr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  eco: SIGNOFF PASS balonne_llr-eco: 31 passed; not applicable: antenna, rebuilt, levels
  spares: SIGNOFF PASS balonne_llr-spares: 32 passed; not applicable: antenna, levels

Each level compared its record (18 of 18 figures), and every own check passed at
every level: scan shift, reset, clock and cells at all three, congestion at the
release level, the equivalence of the ECO's synthesis netlist with the patched
RTL (EQUIVALENT) at the ECO level, and the spare check and the views at the spare
level. The three routed DEFs and the hand-off views came out byte for byte equal
to those of our own build, from which the figures here were taken. CI (``.ci/run``
in a clean environment on a clean clone of e73095b) passed in 18 minutes beside
the layout build.

Before that, our own run of the new level (``signoff run --record``) ended SIGNOFF PASS with
31 checks passed, and antenna and levels not applicable. The record then held the
figures, which the release run compared. The figures of the spare level::

  figures: synth_cells=57958 cell_area_um2=11040 wire_length_um=1.1926e+06 power_mw=126.69
    setup_slack_ns=0.10092 hold_slack_ns=0.006894 timed_endpoints=54744
  SIGNOFF PASS balonne_llr-spares: 31 passed; not applicable: antenna, levels, record

Every own check passed on release 1.3's layout::

  scan shift: pass, 16 chains
  reset check: pass
  insertion SS: least 297.4 ps at u_replay_buffer.u_bank1_low.u_macro/clk
  insertion SS: most 339.3 ps at u_replay_buffer.bank0_fold_q\[4\]$_DFF_P_/CLK
  skew SS: 42.0 ps (at most 80)
  trunk spread SS: 8.4 ps at the gates (at most 25)
  gated share SS: 12102 of 12136 flops, 99.7% (at least 85%)
  clock check: pass at SS and FF
  cells 72996 (taps, fillers and decaps aside)
  slvt 1203, share 1.6% (at most 32%)
  spare check: pass
  views timing SS: largest difference 1.49 ps (mac_rx_data[178] setup), tolerance 2.00 ps

The spare gates' outputs are constant, but sign-off's structure check judges
constant outputs at the block's ports only. An ``[[allow]]`` entry for constant
outputs named ``spare_*``, tried in a copy of the configuration, failed the check
as matching no finding, so the configuration lists none.

The worst hold path is now one of the new scan links, spare_22_flop_0's QN to the
scan input of ``u_replay_buffer.bank1_hold[101]``, at +6.9 ps in both modes at
FF.

Before and after
================

========================================  ===================  ===================
Figure                                    Release 1.2          Release 1.3
========================================  ===================  ===================
Cells routed (taps, fill, decaps aside)   72,155               72,996
Setup at SS, func                         +101.2 ps            +100.9 ps
Hold at FF                                +7.5 ps              +6.9 ps
Static drop, VDD and VSS                  1.95% and 1.80%      1.95% and 1.80%
Power at TT, workload                     126.6 mW             126.7 mW
Leakage at TT                             1.146 mW             1.147 mW
Clock power at TT                         8.15 mW              8.17 mW
clk_port insertion at SS                  297.2 to 339.2 ps    297.4 to 339.3 ps
Skew at SS and FF                         42.0 and 39.1 ps     42.0 and 39.9 ps
Spread at the seven gates, SS             8.3 ps               8.4 ps
Gated share                               12,046 of 12,079     12,102 of 12,136
Scan chains                               785 to 786 flops     785 to 794 flops
SLVT share                                1.7%                 1.6%
Utilization, routed                       57.0%                57.2%
========================================  ===================  ===================

The LEF and the pin order of the hand-off are unchanged. The Liberty views follow
the new parasitics.

Findings of release 1.2
=======================

The extra NAK of port_reset's short-reset case is an RTL fault, not a loss. The
enable synchronizer ``u_sync_control`` is cleared by the port reset, although the
interface (section "Settings") keeps the clk_port copies of the settings through
it. At the t + 13 pulse, seq 1's beat 0 reaches the receive input register in the
first cycle after the reset, while the synchronized enable still reads 0. The
verdict drops it as an arrival with receive disabled, and the re-enable rule then
raises a NAK, although software never disabled receive. Nothing is lost or
replayed, but NAKS_SENT reads 1 and nak_sent is set. The testbench run
``reset_enable`` (``make eco-reset-enable``) shows it and fails on the current
RTL. It passes on a copy whose synchronizer keeps its state through the reset.
The fault dates from release 1.1, and the RTL is not changed here.

The reference model's rebuild does not err when a member of X's set is lost
again after a NAK with F past the start of that set. F passes a set start only
once every parity of the set is judged with no rebuild pending, so every member
from X on is then held good or closed. The self-test
``test_replay_loses_rebuilt_member`` reaches the case, and a copy of the model
that forgets held slots at a NAK fails it.

The port budgets' 0.9 ps came from a change of reference register. The
constraints count the port delays from the register whose midpoint arrival is
nearest the layout's mean, picked afresh on every layout, and many registers lie
within 0.01 ps of it with windows up to about a picosecond apart. Release 1.2's
reroute of the complement of ``rx_waiting`` lost coupling to the clk_port hub and
gained some beside a group buffer branch, which moved the mean by 0.025 ps. The
pick at SS went from ``u_repair_engine.bank[1].acc[389]`` (277.3 / 320.2 ps) to
``u_replay_buffer.pcs_tx_data[43]`` (276.4 / 321.1 ps). On release 1.3 it is
``u_replay_buffer.merged_tag[0]`` (278.4 / 319.9 ps). The port timing report now
prints the chosen register for both clocks, and the timing note names them.

Not run, or open
================

The link testbench and the D = 2 bench runs do not reach the spares, which change
no function. The spares themselves are checked by structure, by the spare check
and by the scan shift, which passes through the 58 spare flops. No metal-only
change has used them yet. The ``reset_enable`` run fails, as listed above. The
registers of release 1.2 arrive 0.36 ps later on average at SS on release 1.3,
up to 2.7 ps on some leaves, which we did not trace beyond the 57 sinks and the
rerouted leaf nets that the spare flops brought. A
parent design has not read the views.
