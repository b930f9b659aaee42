<!--
  ===========================================================================
  integration_note.md  Revision 1.2 notes for chip integration
  ===========================================================================
-->

# Atikokan-XTC Revision 1.2 Integration Note

## 1 Block

Revision 1.2 (eco1) of `xtc_top` is the release 1.1 canceller with one change
in the zone and calibration sequencer, so that `beam_fire` acts on its rising
edge. The change is made in metal alone on the routed release 1.1 top (commit
039ba43), with three spare cells of cluster `spare_03`. No cell is added or
moved, every base layer is as released, and the four copies of the partition
`xtc_group` are the release 1.1 partition. The Atikokan-XTC Integration Notes
hold for revision 1.2 except where this note says otherwise, and their figures
are those of the release 1.1 runs.

## 2 Fires

A fire is a cycle in which `beam_fire` is high and was low in the cycle
before. `beam_zone` is read in that cycle. In release 1.1 every cycle with
`beam_fire` high was a fire, so a strobe held for several cycles gave a fire
in each of them. Table 1 compares both releases.

Table 1. Fires from strobes on `beam_fire`

| Strobe                                          | Release 1.1                                               | Revision 1.2                              |
|-------------------------------------------------|-----------------------------------------------------------|-------------------------------------------|
| High for one cycle                              | one fire                                                  | one fire                                  |
| High for n cycles in a row                      | n fires, the zone read in each                            | one fire, in the first cycle              |
| Two strobes with at least one low cycle between | one fire per high cycle                                   | two fires                                 |
| High when the core leaves reset                 | one fire per high cycle from the first cycle out of reset | one fire, in the first cycle out of reset |

The core reads `beam_fire` as low while it is in reset. A strobe that is
already high when the core leaves reset (cycle `r + 4` of the Atikokan-XTC
Interface, section 6.2) therefore gives one fire in that cycle. Two strobes
need at least one cycle with `beam_fire` low between them to give two fires.
The beam-scan controller drives strobes of 1 to 4 cycles and holds
`beam_zone` for the whole strobe, and the zone is now read in its first
cycle.

The slot of a fire, the zone that it sets, the calibration window that it
opens and `SKIP_COUNT` follow the Atikokan-XTC Interface, section 3.1, as in
release 1.1. A one-cycle strobe behaves exactly as in release 1.1. The new
gates lie between two registers of the sequencer, behind the register that
takes the pin, so the path from the `beam_fire` pin and its 4.1 ns budget are
those of release 1.1.

## 3 Unchanged

Table 2 lists what revision 1.2 keeps from release 1.1.

Table 2. Items kept from release 1.1

| Item                               | Revision 1.2                                                        |
|------------------------------------|---------------------------------------------------------------------|
| Ports and pins                     | same names, layers, shapes and places                               |
| Port budgets                       | as release 1.1, Atikokan-XTC Integration Notes, section 2.2         |
| Outline and supply taps            | as release 1.1                                                      |
| Clocks and resets                  | as release 1.1, with the same minimum reset lengths                 |
| Partition `xtc_group`              | release 1.1 layout and views, not rebuilt                           |
| Cells and placement                | no cell added or moved                                              |
| Clock tree                         | as release 1.1                                                      |
| Scan chains                        | same chains and lengths                                             |

The spare flop now holds `fire_prev` and is on no scan chain, as every spare
flop. Test patterns must be made from the revision's netlist and treat it as
a register outside scan.

## 4 Masks

Revision 1.2 re-cuts seven metal and via masks. Table 3 gives them, from the
layer-by-layer comparison of the GDS of both releases (`make eco-masks`, run
e-stage-3). Every other layer, each base layer among them, reads no
difference.

Table 3. Masks of revision 1.2

| Layer   | GDS   | Area of difference, um2 |
|---------|-------|-------------------------|
| Metal1  | 8/0   | 0.08                    |
| Via1    | 19/0  | 0.38                    |
| Metal2  | 10/0  | 28.33                   |
| Via2    | 29/0  | 1.95                    |
| Metal3  | 30/0  | 18.32                   |
| Via3    | 49/0  | 0.07                    |
| Metal4  | 50/0  | 14.84                   |

## 5 Views

`make handoff-eco1` builds the views of revision 1.2 into
`build/handoff/xtc_top_eco1` from the revision's build folder `build/eco1`.
The views keep the name `xtc_top`. Table 4 lists them.

Table 4. Hand-off views of revision 1.2

| View         | Files                                             | Corners or modes               |
|--------------|---------------------------------------------------|--------------------------------|
| GDS          | `xtc_top.gds`, the top with the four partitions   |                                |
| LEF          | `xtc_top.lef`                                     |                                |
| Liberty      | `xtc_top_CORNER.lib`                              | slow, typ, fast                |
| SPEF         | `xtc_top_CORNER.spef`                             | slow, typ, fast                |
| Netlist      | `xtc_top.v`, and `xtc_top_power.v` with supplies  |                                |
| SDC          | `xtc_top_MODE.sdc`                                | func, shift                    |
| Spare list   | `xtc_top_spares.csv`                              |                                |
| Reports      | `signoff/`, the revision's sign-off reports       | func, shift at slow, typ, fast |
| Note         | `integration_note.md`, this note                  |                                |
| Manifest     | `MANIFEST`                                        |                                |

The partition's views are those of release 1.1 in `build/handoff/xtc_group`,
with their own `MANIFEST`, and are not delivered again. The revision's
`MANIFEST` gives every file with its size, SHA-1, and the script and make
target that wrote it. It is written only when every view is present and not
empty, and when the sign-off report was taken on the files handed off.

No IR maps are delivered with revision 1.2. The maps of the release 1.1
hand-off were drawn from the release 1.1 layouts, and no map of the revision
has been drawn. The sign-off reports hold the static voltage of both rails
(`signoff/ir/VDD.voltage.csv` and `signoff/ir/VSS.voltage.csv`).

## 6 Spares

The revision uses three cells of cluster `spare_03`, which stands in the west
block 80 um south of the sequencer's fire registers. Table 5 gives their
connections.

Table 5. Spare cells used by revision 1.2

| Cell              | Kind                    | Pin     | Net                     | Function                              |
|-------------------|-------------------------|---------|-------------------------|---------------------------------------|
| `spare_03_flop_0` | flop, `sg13g2_dfrbpq_1` | D       | `u_sequencer/fire_q`    | `fire_prev`, `fire_q` one cycle later |
|                   |                         | RESET_B | `net652`                |                                       |
|                   |                         | Q       | `u_sequencer/fire_prev` |                                       |
| `spare_03_inv_0`  | inv, `sg13g2_inv_1`     | A       | `u_sequencer/fire_q`    | `~fire_q`                             |
|                   |                         | Y       | `u_sequencer/fire_q_n`  |                                       |
| `spare_03_nor2_0` | nor2, `sg13g2_nor2_1`   | A       | `u_sequencer/fire_q_n`  | `fire_q & ~fire_prev`                 |
|                   |                         | B       | `u_sequencer/fire_prev` |                                       |
|                   |                         | Y       | `u_sequencer/fire_rise` |                                       |

The sequencer's `fire_delayed` register takes `u_sequencer/fire_rise` in
place of `fire_q`. The flop's reset comes from `net652`, a leaf of the west
block's `core_reset_n` distribution with six loads. It is kept off the reset
route to `u_group3/rst_core_n`, which is the top's thinnest setup path.

In release 1.1 the top has 46 clusters of 15 cells. Revision 1.2 leaves 45
of them whole, and 12 cells of `spare_03` unused: two NAND2, one NOR2, one
inverter, the AOI21, the OAI21, the mux, both buffers and the three tie
cells. A later patch that needs a register at the sequencer takes the flop
of a neighbouring cluster. The partition's 28 clusters are untouched. The
used cells keep their names, so `xtc_top_spares.csv` still counts 15 cells
in `spare_03`.

## 7 Sign-off

Revision 1.2 has its own sign-off configuration, with the limits of release
1.1 and a frozen table that holds the base layers, the clock tree, the
ports, the pins, the pin order and the outline to release 1.1. The verdict
of the run behind the hand-off stands in the first line of its `MANIFEST`,
and its reports are in `signoff/`.
