# dme_rp: DME/TACAN reply processor

`dme_rp` is the reply processor of an avionics navigation receiver. It takes the
channelizer's tagged 12-bit I/Q samples at 160 MHz, runs a matched filter,
pulse timing and X/Y pair decoding for each of 13 DME ground stations, matches
every reply pair to its station's interrogation, keeps a 1,024-bin reply
histogram per station in SRAM, tracks range and rate, and logs every reply for
the position solver. It is built flat in IHP SG13G2, in two revisions from one
RTL tree: DME (`dme_rp`) and DME/TACAN (`dme_rp_tacan`), with one outline and
identical pins.

![Placed layout, run 06](doc/layout.png)

The picture shows the placed design of run 06: the 17 SRAM macros in two
columns at the west and east edges with the capture registers in their
channels, the station tiles beside them, and the association engine and
spine in the middle.

## Status

The figures below come from commit `c25d990` and the runs named in the table (`runs/`).
The design is **not signed off**. CI takes it to placement, where it meets
timing. The clock tree, routing and ECO stages have routed the placement of
run 05 with no router violation (run 12), but sign-off's timing and
electrical checks still fail on that layout, and no full `signoff` run has
been made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 160 MHz, slack >= 0 | +0.022 ns at placement, ideal clocks | 06 |
| Hold, slow and fast | slack >= 0 | +0.001 ns at placement, slow, ideal clocks; fast not run | 06 |
| Register clock | 40 MHz | met at placement | 06 |
| Synthesized size | about 100,000 cells (DME) | 100,837 cells, 25,690 registers | 06 |
| SRAM macros | `LANES` + 4 | 17 | 06 |
| Utilization, cells over core less macros | 59% | 57.5% | 06 |
| Outline | near 4:3, under 7 mm² | die 2,634.2 x 1,988.3 um (0.755), 5.24 mm²; core 5.11 mm² | 06 |
| Scan | 8 chains | 8 chains of 3,211 or 3,212 flops | 06 |
| Equivalence, placed netlist against RTL | proved | proved | 06 |
| Mutants | 85% of 30, 70% of 20 | 26 of 30; control passes | 06 |
| Association rate | at most 2.0 cycles a pair | 1.455 | 06, testbench |
| Sample-to-pair latency | at most 64 cycles | 40 cycles | testbench |
| Routed, sign-off setup, slow | slack >= 0 | -0.499 ns, 50 endpoints (`signoff --only slack`) | 12 |
| Routed, sign-off hold, all corners | slack >= 0 | +0.008 ns | 12 |
| Clock slew at typical | at most 150 ps | 189 ps on 8 of 25,692 pins | 12 |
| SRAM clock lead over its bank | 0.6 to 0.8 ns | 0.609 to 0.810 ns | 12 |
| Router violations | 0 | 0 | 12 |
| Static IR drop | 3% per rail | not run | |
| LVS | clean | passes, 10 of 10 items | 12 |
| DRC | clean | not finished (stopped after 40 minutes) | 12 |

Closed: the specification and reference model, the full RTL of the DME
revision, the self-checking testbench (nine runs pass, mutants pass), the
constraints of both modes, synthesis, the floorplan, power grid, scan
insertion and placement with slack met at the slow corner, the early
sign-off on the placed DEF, and equivalence of the placed netlist with the
RTL. `make ci` passes from a clean checkout of commit `98167d4` in about 21
minutes.

Open (`signoff/pending` has no row, because no check that CI runs fails):

- The testbench's nine runs take about 85 s together in Verilator, against an
  aim of 40 s (run 03 in `runs/`). Gate simulation and mutants repeat them, so
  they are slow.
- Five surviving mutants change nothing seen at the ports, and one more
  (a pair decoder's queue state in one lane) is not yet explained; the test
  plan lists them.
- The DME/TACAN logic (burst recognition and the bearing correlator) is not
  written yet; its ports, record format and register addresses are reserved.
- On the routed layout (run 12): setup -0.499 ns at the slow corner by
  sign-off's extraction, clock slew over 150 ps on 8 pins, 168 pins over
  their slew limit, 22 SRAM outputs over their capacitance limit, and 171
  ports without a buffer; global routing ends with a few overflowed edges
  in the middle spine. The routing stages are not yet in CI.
- Power, IR drop, DRC, equivalence of the routed netlist and the full
  sign-off run; RTL freeze has not been declared and the outline is not
  fixed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; revision packages set `LANES` and the revision |
| `tb/` | self-checking top-level testbench and its test plan |
| `model/` | bit-accurate reference model and the case generator |
| `tests/cases/` | cases written by the generator |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout stages (floorplan, scan, power grid, placement), pin list, checks |
| `tools/` | synthesis script, equivalence job and the make include of the tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `designs/` | design descriptions of both revisions |
| `doc/` | specification (`plan.rst`, `interface.rst`) and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed sign-off command `signoff` (run `signoff help`)
and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists, with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds
every result and can be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks with mutants, the flow to placement, equivalence, early sign-off, floorplan and slack checks |
| `make place` | synthesis and the flow through placement |
| `make check` | floorplan and scan targets on the placed design |
| `make equiv` | placed netlist against the RTL |
| `make early` | early sign-off on the placed DEF |
| `signoff run signoff/dme_rp.toml --only design,bench` | the testbench on the RTL |
