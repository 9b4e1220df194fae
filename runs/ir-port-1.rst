ir-port-1: static IR estimate of mapper_port on its power grid
===============================================================

`make ir-port` (flow/port_ir.tcl) ran `analyze_power_grid` on the partition's power-grid database of run place-1,
before placement. The sources are only the top's via-stack sites: one on every M5 strap of the net under each M8
strap of the top, which crosses the partition every 7.56 um, with VSS half a pitch from VDD (1,748 sources per
net). The macros draw the specification's powers (2.5 mW per 64x64, 1.2 mW per 32x46, 3 mW per 128x64), and the
logic is at a toggle rate of 0.1 per cycle at SS, because no workload activity exists yet::

    Net              : VDD
    Worstcase IR drop: 1.97e-03 V
    Percentage drop  : 0.31 %
    Net              : VSS
    Worstcase IR drop: 2.45e-03 V
    Percentage drop  : 0.39 %

Both are within the partition's share of 0.5%. The figure is an estimate: the logic's activity is assumed, the
cells are not placed yet, and the SRAM powers are the specification's figures, not a model's. The top's share
has not been estimated yet.
