# Spare cluster tables

These tables are generated files. `make spare-tables` copies them from the
hand-off of the final run (`flow/handoff.tcl`, step `netlists`), and the
Atikokan-XTC Integration Notes include them in section 10.

| File | Run |
|---|---|
| `xtc_group_spares.csv` | g-route-17, the partition of the clean run at 039ba43 |
| `xtc_top_spares.csv` | t-eco-10, the top of the same run |
