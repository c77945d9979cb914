===========================
Functional ECO, release 1.2
===========================

Release 1.2 was release 1.1's routed layout with a small functional change made
in place, and release 1.3 added spare cells to that layout. Release 1.4 is a new
run of the flow, so the change is now part of ``rtl/`` and ``tb/``, and the
layout that is handed off no longer needs the ECO. The patches and scripts of
the ECO stay here for reference. They apply to the sources of commit 70ce732
(release 1.3's tree), where ``make eco`` builds the ECO's layout and ``make
signoff-eco`` signs it off. The current Makefile includes neither make file, and
CI does not run them.

=====================  ==========================================================
File                   Contents
=====================  ==========================================================
``rtl.patch``          the receive fix and the ``mac_rx_start`` reset, on release
                       1.1's ``rtl/``
``tb.patch``           the testbench cases of the change and the ``reset_enable``
                       run, on release 1.1's ``tb/``
``checks.patch``       the four-state reset check judged during reset as well
``function.mk``        the patched copies, the ECO's design description, its
                       function and own checks
``eco.mk``             the ECO's layout and its synthesis netlist, made by
                       ``flow/eco_change.tcl`` through ``flow/eco_function.tcl``
                       (routed database) and ``flow/eco_netlist.tcl`` (the
                       release's synthesis netlist)
``design_json.py``     writes that design description from ``design.json``
=====================  ==========================================================

The ECO's sign-off configuration is ``signoff/balonne_llr_eco.toml``, and its run
record is ``runs/eco_1_2.rst``.

The change
==========

With a peer that breaks the admission rule, R can reach F + 51 and wait on the
slot that F holds. A NAK raised there names X = R, one beyond the window, and in
release 1.1 F stood still for the whole wait, so the replayed X never fitted and
the receiver waited until a restart. A wait that finds R on F's slot now lets F
move on to its limit, one slot a cycle, as it does outside a wait (specification,
section "Resolve point and delivery"). The register ``wait_lapped`` in the group
buffer, on the free-running clock, remembers such a wait once F has left the
slot. ``mac_rx_start`` also takes the port reset, so every MAC and PCS control
output is known from the first clk_port edge of a port reset. A port reset must
still last at least 16 clk_port cycles (interface, section "Clocks, resets and
scan").

The layout
==========

At commit 70ce732, ``make eco`` starts from release 1.1's routed database, which
make builds from the frozen RTL and scripts. The change is four cells, found and
wired by query from the registers, with every other cell locked in place, and only
the touched nets are routed again (``runs/eco_1_2.rst``).
