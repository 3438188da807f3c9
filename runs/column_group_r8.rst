=========================================================
Run record: column_group with sized port drivers (r8)
=========================================================

1. Run
======

The partition was rebuilt from the floorplan on four threads with the flow of
commit 8307afa, whose only change for the partition is the load on its
register-port outputs. Stage times were 33 s for placement, 12 s for the
tree, 844 s for routing and 281 s for repair. Sign-off ran on the same
database twice: first with the span-4 RTL of the time, and again (and
recorded with ``--record``) once the span-8 merge, its cases and the 35-chain
package had landed at commit 904257c.

2. Cause and fix
================

Run pp-r5 saw 0.59 and 0.60 ns of slew at ``u_group2/cfg_rdata[29]`` and
``u_group2/cfg_busy``, the partition's pins on the top's wire to the register
bridge. The partition drove every output with the ``buf_2`` of
``buffer_ports``, and its Liberty view gives that driver 0.47 ns at 60 fF::

    pin("cfg_rdata[29]") ... rise_transition index_1 ("0.00050, ..., 0.06076, 0.20175, 0.66987")
                             values ("0.03122, ..., 0.47313, 1.52790, 5.00362")

The partition's constraints now load its ``cfg_`` outputs with 0.15 pF, about
1 mm of top wire, and the placement repair gives them ``buf_6`` drivers::

    sky130_fd_sc_hd__buf_6 output2015 (.A(net2014), .X(cfg_busy));

3. Result
=========

The sign-off figures compare with cg-r6 as given in the following table.

==========================  ============  ============
Figure                      cg-r6         cg-r8
==========================  ============  ============
verdict                     SIGNOFF PASS  SIGNOFF PASS
setup slack at ss           +0.944 ns     +0.646 ns
hold slack                  +0.111 ns     +0.050 ns
cell area (sign-off)        43,179 um2    44,644 um2
wire length                 192,920 um    205,110 um
power on the workload       13.43 mW      13.45 mW
``bench_joined_pct``        31.5          33.5
==========================  ============  ============

The worst setup path of both runs is the recovery of ``rst_core_n`` into the
register port's flops. The slack fell by 0.30 ns with the routing, whose
wire grew by 6% with the stronger port drivers and a new placement. The
partition's LEF is unchanged, so the top's floorplan reads the same outline
and pins.
