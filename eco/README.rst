===========================
Functional ECO, release 1.2
===========================

Release 1.2 is release 1.1's routed layout with a small functional change made
in place. The RTL, testbench and scripts of release 1.1 stay as they are, so
``make`` still builds its layout, and the change lives here as patches that make
applies to copies in ``build/eco/src``.

=====================  ==========================================================
File                   Contents
=====================  ==========================================================
``rtl.patch``          the receive fix and the ``mac_rx_start`` reset, on ``rtl/``
``tb.patch``           the testbench cases of the change and the ``reset_enable``
                       run, on ``tb/``
``checks.patch``       the four-state reset check judged during reset as well
``function.mk``        the patched copies, the ECO's design description, its
                       function and own checks
``eco.mk``             the ECO's layout and its synthesis netlist, made by
                       ``flow/eco_change.tcl`` through ``flow/eco_function.tcl``
                       (routed database) and ``flow/eco_netlist.tcl`` (the
                       release's synthesis netlist)
``design_json.py``     writes that design description from ``design.json``
=====================  ==========================================================

The change
==========

With a peer that breaks the admission rule, R can reach F + 51 and wait on the
slot that F holds. A NAK raised there names X = R, one beyond the window, and in
release 1.1 F stood still for the whole wait, so the replayed X never fitted and
the receiver waited until a restart. Now a wait that finds R on F's slot lets F
move on to its limit, one slot a cycle, as it does outside a wait (specification,
section "Resolve point and delivery"). The register ``wait_lapped`` in the group
buffer, on the free-running clock, remembers such a wait once F has left the
slot. ``mac_rx_start`` also gets the port reset, so every MAC and PCS control
output is known from the first clk_port edge of a port reset. A port reset must
still last at least 16 clk_port cycles (interface, section "Clocks, resets and
scan").

The layout
==========

``make eco`` starts from release 1.1's routed database, which make builds from the
frozen RTL and scripts, and never from a copy. The change is four cells, found and
wired by query from the registers, with every other cell locked in place, and
only the touched nets are routed again (``runs/eco_1_2.rst``). Its sign-off
configuration is ``signoff/balonne_llr_eco.toml``, and ``make signoff`` runs it
beside release 1.1's level and release 1.3's, whose spare cells go on this
layout (``runs/spares_1_3.rst``).

Known miss
==========

The enable synchronizer ``u_sync_control`` is cleared by the port reset, although the
interface (section "Settings") keeps the clk_port copies of the settings through it,
so a numbered codeword whose beat 0 comes in the first cycle after a port reset is
dropped as if receive were disabled, and a NAK follows with nothing lost. The
testbench run ``+test=reset_enable`` shows this and fails on the ECO's RTL, and
``make eco-reset-enable`` runs it outside sign-off and CI.
