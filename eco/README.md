# Revision 1.2: beam_fire on its rising edge

Revision 1.2 is a metal-only functional change of the release 1.1 top
(commit 039ba43). Every base layer stays as released, and the partition
`xtc_group` is not touched.

## Change request

The beam-scan controller drives `beam_fire` as a strobe of 1 to 4 clk_core
cycles and holds `beam_zone` for the whole strobe. Release 1.1 reads a fire
as any cycle with `beam_fire` high (Atikokan-XTC Interface, section 3.1), so
it takes a held strobe for several fires in a row. The second fire replaces
the first for the same slot and the window is reported empty, `SKIP_COUNT`
counts every cycle of the strobe while a kernel access is pending, and
`seq_zone` is reloaded in every cycle.

## Rule

A fire is a cycle in which `beam_fire` is high and was low in the cycle
before, and `beam_zone` is read in that cycle. The core reads the pin as low
while it is in reset, so a strobe that is already high when the core leaves
reset gives one fire, in the first cycle after reset. Two strobes give two
fires when at least one cycle with `beam_fire` low lies between them. Every
other rule of the Interface, section 3.1, is that of release 1.1, and a
one-cycle strobe behaves exactly as in release 1.1. The Interface, sections
3.1 and 3.5, gives the rule for users.

## Change

In the sequencer a register `fire_prev` holds `fire_q` of the cycle before,
and `fire_delayed` takes `fire_q & ~fire_prev` in place of `fire_q`. In the
layout this is one spare flop, one inverter and one NOR2 of cluster
`spare_03`, 80 um south of the sequencer's fire registers, joined by metal.
The flop's reset comes from `net652`, a leaf of the west block's
`core_reset_n` distribution with six loads, and not from the reset route to
`u_group3/rst_core_n`.

## Files

| File | Contents |
|---|---|
| `xtc_top_sequencer.patch` | the RTL change, applied by make to a copy in `build/eco1/rtl`; the shared sequencer also carries the 150 MHz grade's logic behind its define, and the patch, made with `diff -u` against the revision's sequencer as released, gives that file back byte for byte |
| `fire_edge.eco` | the gate-level patch, one connection a line with the RTL signal it stands for |
| `apply.tcl` | the stage that applies the patch to the routed release 1.1 top and reroutes the touched nets |
| `eco.mk` | make targets of the revision |
| `mask_changes.py`, `masks.mk` | the layer-by-layer comparison of both GDS files, the list of masks to re-cut |
| `handoff.mk`, `integration_note.md` | the revision's hand-off views and the note for chip integration |
| `west_picture.py` | the west block's wiring before and after |
| `slack_table.py` | worst setup and hold of two sign-off reports, for the run record |

The revision's sign-off configuration is `signoff/xtc_top_eco1.toml`, with
the design description `designs/xtc_top_eco1.json`, whose bench runs every
test with `+fire_edge`.

## Use

    make eco-layout         # patched RTL, resynthesis, ECO stage and GDS
    make signoff-eco1       # signoff on the revision
    make signoff-revision   # the above and the own scripts on its layout
    make eco-masks          # mask change list
    make handoff-eco1       # the revision's views for chip integration
    make west-pictures      # the west block before and after

Each starts from the routed release 1.1 top that `make signoff` builds, and
`make signoff` runs `signoff-revision` last.
