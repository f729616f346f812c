# dme_rp: DME/TACAN reply processor

`dme_rp` is the reply processor of an avionics navigation receiver. It takes the
channelizer's tagged 12-bit I/Q samples at 160 MHz, runs a matched filter,
pulse timing and X/Y pair decoding for each of 13 DME ground stations, matches
every reply pair to its station's interrogation, keeps a 1,024-bin reply
histogram per station in SRAM, tracks range and rate, and logs every reply for
the position solver. It is built flat in IHP SG13G2, in two revisions from one
RTL tree: DME (`dme_rp`) and DME/TACAN (`dme_rp_tacan`), with one outline and
identical pins.

![Routed layout, run 28](doc/layout.png)

The picture shows the routed DME revision of run 28 (`make doc_picture` scales
the final layout's picture from `flow/picture.tcl`): the 17 SRAM macros in two
columns at the west and east edges with their capture registers in the
channels, the station tiles beside them, the association engine with the
report arbiter and the time base in the middle of the spine, the log and
ingress south of it, and the TopMetal1 straps of the power grid.
`doc/layout_tacan.png` shows the DME/TACAN layout of run 36 in the same
outline, with the bearing correlator's region over the top of the east
column.

## Status

| Revision | Layout of record | Sign-off | Verdict |
|---|---|---|---|
| DME (`dme_rp`) | run 28, final DEF MD5 `ef7672d0...` | `make signoff` from a clean checkout of `f64189f`; function checks again on the current testbench (`--only lock,design,bench,coverage,mutants,gatesim`, 6 passed) | **SIGNOFF PASS dme_rp: 29 passed** |
| DME/TACAN (`dme_rp_tacan`) | run 36, built by commit `8abc6d7` | `signoff run signoff/dme_rp_tacan.toml -j 8 --record` on that layout | **not signed off**: setup -0.036 ns on 1 endpoint (`SIGNOFF FAIL dme_rp_tacan: 29 passed; failed: slack`) |
| both | run 38, to be built by `make signoff` and then `make release` from a clean checkout of the commit that adds this row | the whole sign-off run and the release run of each revision | not yet run |

The DME revision is signed off. Its RTL is frozen, and the DME netlist
synthesized from today's tree (with the DME/TACAN logic under the revision
constant) is identical byte for byte to the frozen one, so its final DEF
rebuilds bit for bit. Its testbench gained runs since that release run; the
function checks on the new testbench pass (mutants 27 of 30 and 18 of 20,
gate simulation 20 of 20).

The DME/TACAN revision is laid out in the base's outline with identical pins
(sign-off's frozen check passes against the base's final DEF, and
`flow/compare_abstracts.py` finds the two LEF abstracts equal in outline,
pins and obstructions). The whole sign-off run on run 36 passed every check but setup (-0.036 ns on one endpoint). Run 37's fix stage, now committed, reads +0.030 ns setup and +0.037 ns hold in sign-off's timing groups, but the whole sign-off run on it has not been made, so DME/TACAN is **not signed off** and the block as a whole is not signed off. `signoff/pending` lists its open items.

| Target | Specification | DME (run 28) | DME/TACAN (run 36) | Check |
|---|---|---|---|---|
| Core clock, setup, slow corner | 160 MHz, slack >= 0 | +0.277 ns | -0.036 ns (run 36); +0.030 ns on run 37's DEF, timing groups only | sign-off slack |
| Hold, all corners and both modes | slack >= 0 | +0.056 ns | +0.038 ns (run 36), +0.037 ns (run 37) | sign-off slack |
| Clock slew at typical | at most 150 ps | 111 ps | 129 ps | sign-off clocks |
| SRAM clock lead over its bank registers | 0.6 to 0.8 ns | 0.627 to 0.755 ns | none outside the band | `make clock_report` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 19 of 19 | 19 of 19 | sign-off electrical |
| DRC (kit's deck, extra rules off) | clean | clean | clean | sign-off drc |
| LVS | clean | clean | clean | sign-off lvs |
| Static IR drop at the strap ends | at most 3% | 0.72% VDD, 0.85% VSS | 1.08% VDD, 1.03% VSS | sign-off ir |
| Grid current density | kit's limits | worst 0.36 of the limit (Metal1) | worst 0.49 of the limit (Metal1) | `flow/check_current.py` |
| Power on the workload | reported | 78.4 mW | 88.4 mW | sign-off power |
| Outline | die at most 5,134,883 um² | 2,607.36 x 1,969.38 um | same | sign-off goals, frozen |
| Utilization, cells over core less macros | 59% (DME), 64% (DME/TACAN) | 59.1% | 64.9% | `make check` |
| Global route | no overflow | 0 edges | 18 edges (open item) | `make check_overflow` |
| Router violations | 0 | 0 | 0 | `make check_routed` |
| Scan | 8 chains | 3,211 or 3,212 flops | 3,518 or 3,519 flops | `make scan_shift` |
| Reset, four-state | no control output unknown | none | none | `make reset_x` |
| Routed netlist against RTL | proved | proved | sign-off equiv passes; own job undecided in 900 s (open item) | `make equiv`, sign-off equiv |
| Coverage | 90% lines and branches | passes | passes | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| Gate simulation | the bench passes | 20 of 20 | 24 of 24 | sign-off gatesim |
| Throughput | at most 2.0 cycles a pair | 1.455 | 1.477 (with a TACAN station) | `FIGURE assoc_cycles_per_pair` |
| Synthesized size | about 100,000 / 108,000 cells | 100,820 | 112,132 | synthesis |

Closed: the specification and reference model of both revisions (with the
TACAN signal, recognition, correlator and registers in the interface
specification, sections 5.9 and 5.10), the DME/TACAN RTL, the testbench runs
of both revisions, the design review of the DME/TACAN plan and specification
(T1 to T15), the flow for both revisions with CI of both side by side, the
integration notes (`doc/integration.rst`), the grid current-density and
abstract comparison checks, and every sign-off check of the DME revision.

Open:

- DME/TACAN is not signed off. The whole sign-off run on run 36 failed only
  on setup, -0.036 ns on one event-word bit from lane 0 to the correlator.
  Run 37's fix stage (now committed) sizes the two slow inverters on that
  wire, and sign-off's timing groups on its DEF read +0.030 ns setup and
  +0.037 ns hold, but the whole sign-off run on run 37, built from the
  checkout, has not been made. That row of `signoff/pending` is taken out
  for run 38, which rebuilds run 37 from the checkout.
- DME/TACAN's final global route leaves 18 gcell edges over the adjusted
  capacity where the tiles' event words meet the correlator; they are ORed at
  the top level without a register at each tile. Detailed routing is clean.
- The own equivalence job of DME/TACAN's routed netlist ran out of its 900 s
  budget undecided; sign-off's equivalence check passes.
- DME/TACAN synthesizes to 112,132 cells against about 108,000, because the
  correlator is 7,233 cells against the plan's 4,000.
- The correlator resolves bearing within 1 degree in about 95% of
  two-rotation windows in the model (rms 0.5 degree); each tone leaks into the
  other's sums (design review T6). A pulse from another station inside a
  reference group keeps that group from being recognized.
- The bench takes about 190 s (DME/TACAN, 12 runs) and 110 s (DME, 10 runs)
  against an aim of 40 s, because a bearing record needs two rotations even
  at the compressed test rate.
- Five mutants of the DME RTL survive that cannot change the ports; the test
  plan (`tb/README.rst`) gives the reason for each. The model applies a
  `THRESHOLD` or `MODE` change to a whole enabled stretch and restarts a tile
  on a `CHANNEL` change, where the RTL follows the timing of the interface
  specification (section 3.1); no case depends on the difference.
- The spine stays the tightest part of the die (record of runs 23 to 29).
- The kit's extra DRC rules and metal density are not run, the SRAMs are
  black boxes to DRC and LVS, power leaves out glitches, and IR drop is
  static only.
- No release has been made: neither revision has had a run of
  `signoff run --release`, and both revisions' `make signoff` from one
  clean checkout is still to come.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; revision packages set `LANES` and the revision |
| `tb/` | self-checking top-level testbench and its test plan; `tb/gate/` the scan-shift and reset checks of the final netlist |
| `model/` | bit-accurate reference model and the case generator |
| `tests/cases/` | cases written by the generator |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout stages from floorplan to the fix stage, GDS merge, pictures, pin list and the own checks |
| `tools/` | synthesis script, router hooks, equivalence job, gate-level simulation and the make include of the tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits, power feed points and the open items |
| `designs/` | design descriptions of both revisions |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review and the layout picture |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off figures (`signoff.csv`) |

## Building and testing

The project needs the installed sign-off command `signoff` (run `signoff help`)
and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists, with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds
every result and can be a link to a cache folder. Every stage runs on eight
threads (`THREADS` in `flow/config.mk`), and a stage is redone when the content
of one of its inputs changes.

| Command | Result |
|---|---|
| `make ci` | the test command, for both revisions side by side: function checks with coverage and mutants, the flow at full size to GDS, equivalence of the routed netlist, early sign-off, the floorplan, routed-database, slack and overflow checks with their self-tests, and the gate-level scan and reset checks |
| `make signoff` | for each revision, every result from a clean checkout to GDS and the hand-off views, the own checks, the whole sign-off run and the grid current check; then the abstract comparison |
| `make release` | after `make signoff` in the same checkout, `signoff run --release` of each revision, where nothing may be open (`SIGNOFF_JOBS=14` gives a sign-off run more of the machine; it changes no figure) |
| `make DESIGN=dme_rp_tacan BUILD=build/dme_rp_tacan TARGET` | any target below for the DME/TACAN revision (the default is DME) |
| `make compare_abstracts`, `make check_current` | the two revisions' LEF abstracts compared, and the grid's currents from the last sign-off run against the kit's limits |
| `make place`, `make fix`, `make gds` | the flow through placement, through the fix stage, and the GDS and picture |
| `make handoff` | the views for chip integration in `build/<revision>/handoff/`: the LEF abstract, a Liberty model and SPEF parasitics for each of the slow, typical and fast corners, the final netlist and GDS, and both SDC files |
| `make check`, `make check_selftest` | utilization, floorplan and scan targets, and the check's self-test |
| `make check_routed`, `make check_routed_selftest` | supplies, wiring, macros and router violations of the final database |
| `make check_overflow` | gcell edges over the adjusted capacity after the final global route, against the open items, with the check's self-test |
| `make clock_report` | skew, insertion delay, port registers and SRAM clock lead, with the leads outside their band counted |
| `make equiv` | routed netlist against the RTL |
| `make scan_shift`, `make reset_x` | the gate-level scan shift and four-state reset checks, with `_selftest` variants |
| `signoff run signoff/dme_rp.toml --only design,bench` | the testbench on the RTL |
