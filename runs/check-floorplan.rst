check-floorplan: the floorplan and scan target check, seen to fail
===================================================================

`flow/check_floorplan.py` holds a placed level to the floorplan and scan targets of the specification: aspect
ratio, placement of every instance, utilization, macro orientation, pin sides, the routing layers that the
flow's scripts set, the declared scan chains against the flops of each clock, and at the top the channels and
the keep-out. CI runs it on the placed partition.

On the partition placed by a CI run of commit 60381c8 it passed::

    pass aspect: 183.65 x 291.33 um, portrait ratio 1.586 against 1.6 within 5%
    pass placed: 0 unplaced instances
    pass utilization: 53.3% of 51471 um2 (cells 24719, macros 2698) against 52% within 3%
    pass macro_orientation: 17 macros, 0 not R0 or MX
    pass pin_sides: 0 pins on a wrong edge, 0 without a shape
    pass routing_layers: flow/port_place.tcl: -signal M2-M5 -clock M2-M5 (top signal layer M5)
    pass chains: 56 chains declared, 32804 core_clk and 195 ring_clk flops need 49 at 690 flops per chain and one clock per chain
    FLOORPLAN PASS mapper_port: 0 misses

A copy of that database with the B2 bank turned to MY (a short odb script outside the repository) failed, with
exit 1::

    FAIL macro_orientation: 17 macros, 1 not R0 or MX: u_generator/u_b2_bank.u_macro MY
    FLOORPLAN FAIL mapper_port: 1 misses

Not checked by this script yet: routing below M6 over the keep-out (no level is routed), chain lengths after
stitching at the top, and skew at the port registers.
