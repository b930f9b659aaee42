# Layout pictures

These pictures are generated files. `make picture-group` and `make picture-top`
make them with `flow/picture.tcl` and `flow/picture.py` from the placed
databases, and they are copied here by hand after the run that they name.

| File | Run |
|---|---|
| `xtc_group_placed.png` | g-place-5, `xtc_group` after detailed placement on the outline of design review DR20 |
| `xtc_top_placed.png` | the placement under t-grt-20, `xtc_top` after detailed placement on the outline of design review DR21 (partitions not drawn) |
