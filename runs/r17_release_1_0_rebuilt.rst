==========================================
R17 Release 1.0 rebuilt
==========================================

R17 checked that release 1.0 still builds from its own commit once release
1.1 is committed. It ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone checked out at commit 580b9dd, with an empty build folder, an empty
home folder and the locked files beside the clone, 8 threads for the
layout, and then ``make handoff``. The lock check passed with the locked
testbench files, which that commit already holds unchanged.

The run took 1,084 s (18.1 minutes), and ``make handoff`` 48 s::

   signoff      SIGNOFF PASS ipsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pnr-check    PASS
   pnr-clock    PASS
   scan-shift   PASS
   four-state   PASS
   eco-signoff  PASS   (SIGNOFF PASS ipsg_eco: 31 passed; not applicable: rebuilt, levels, faults)
   eco-clock    PASS
   eco-floorplan PASS
   eco-grid     PASS
   eco-scan-shift PASS
   eco-four-state PASS

The record check compared both revisions with the record committed at
580b9dd (17 of 17 items each), and the figures are R14's: setup 0.131 ns in
the base revision, hold 0.075 ns. Every view check passed, and the views
carry the commit 580b9dd. That commit has no fill check, so the run says
nothing about the fill.
