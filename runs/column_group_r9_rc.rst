====================================================================
Run record: clean rebuild with the calibrated set-up (cg-r9-rc)
====================================================================

1. Run
======

``make signoff`` was started on seven threads from a clean checkout of commit
cd548d8, which merged a set-up with the per-layer RC calibrated to OpenRCX,
stage margins refitted to it (0.60 ns after the tree, 0.40 ns at global
route), placement repair without rebuffer chains, and cells moved out of the
macro halos. Commit 177aa30 (the top's clock balance) was pulled before the
top's stages. The partition was built to GDS and signed off, and the run
stopped there, because the partition failed.

2. Result
=========

Sign-off gave SIGNOFF FAIL with 24 checks passing::

    FAIL  routing      rules/Short/met1: 12 ... inst:u_bank.u_sram and slew_net2853 at 365.470 111.320 um
    FAIL  lvs          shorts: vccd1 [_1651_/VPB] with vssd1 [_1651_/VNB] with slew_net2853 [place2225/A]
    FAIL  drc          rule/m3.2: 1 of 'm3.2 : min. m3 spacing : 0.3um' at (366.17, 91.46)
    FAIL  electrical   slew/func/ss_100C_1v60: clkbuf_leaf_51_clk_core_regs/A 0.5331 ns (at most 0.5)

Setup was +1.020 ns at ss and hold +0.115 ns, better than cg-r8's +0.646 and
+0.050 ns. The one net ``slew_net2853``, which the placement's slew repair
added, was routed through the history bank, the same kind of short that
trial cg-r7 met, and the clock leaf buffer's input reached 0.533 ns.

3. Decision
===========

The set-up went back to the first estimate (commit 904257c), so the top's run
pp-r6 and the partition's cg-r8 are built from one set-up. The calibration,
the placement's halo handling and the refitted margins stay open under the
``rc_correlation`` item of the pending list.
