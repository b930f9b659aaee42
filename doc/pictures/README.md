# Layout pictures

These pictures are generated files. `make picture-group` and `make picture-top`
make the layout pictures with `flow/picture.tcl` and `flow/picture.py` from
the placed databases, and they are copied here by hand after the run that
they name.

| File | Run |
|---|---|
| `xtc_group_placed.png` | g-place-5, `xtc_group` after detailed placement on the outline of design review DR20 |
| `xtc_top_placed.png` | the placement under t-grt-20, `xtc_top` after detailed placement on the outline of design review DR21 (partitions not drawn) |
| `ir_xtc_group_VDD.png`, `ir_xtc_group_VSS.png` | flat IR check on g-route-9 with the power of g-signoff-6, the partition's own drop per rail |
| `ir_xtc_top_VDD.png`, `ir_xtc_top_VSS.png` | flat IR check on t-eco-1 with the power of t-signoff-1, the top's drop per rail to the partitions' pins |

The IR maps are made by `make check-flat-ir` (`tests/flat_ir.py`) and copied
here by hand. Each is drawn against its level's limit at 1.0 times
power-virus power (0.8%), blue through green and yellow to red at the limit
and white above it.
