# dme_rp: DME/TACAN reply processor

`dme_rp` is the reply processor of an avionics navigation receiver. It takes the
channelizer's tagged 12-bit I/Q samples at 160 MHz, runs a matched filter,
pulse timing and X/Y pair decoding for each of 13 DME ground stations, matches
every reply pair to its station's interrogation, keeps a 1,024-bin reply
histogram per station in SRAM, tracks range and rate, and logs every reply for
the position solver. The DME/TACAN revision also recognizes the TACAN
reference groups of a selected station and correlates the pulse amplitudes
against them to give the station's bearing. The block is built flat in IHP
SG13G2, in two revisions from one RTL tree: DME (`dme_rp`) and DME/TACAN
(`dme_rp_tacan`), with one outline and identical pins.

**Release 1.0 is commit `88d2bc0` (tag `v1.0`).** Both revisions sign off
there: `make signoff` and `make release` from a clean checkout of that commit
(run 38) ended `SIGNOFF PASS` for each, whole run and release run alike.

<img src="doc/layout.png" alt="Routed DME layout, run 38" width="520">

The picture is the routed DME revision (run 38, the same layout as run 28):
the 17 SRAM macros in two columns at the west and east edges with their
capture registers in the channels, the station tiles beside them, the
association engine with the report arbiter and the time base in the middle of
the spine, and the TopMetal1 straps of the power grid. `doc/layout_tacan.png`
shows the DME/TACAN layout in the same outline, with the bearing correlator's
region over the top of the east column. `make doc_picture` scales either from
the final layout's picture.

## Status

| Revision | Layout | Whole sign-off run (`make signoff`) | Release run (`make release`) |
|---|---|---|---|
| DME (`dme_rp`) | run 38 from `88d2bc0`, final DEF MD5 `ef7672d0...` (run 28's, bit for bit) | **SIGNOFF PASS dme_rp: 29 passed** (lock not applicable: the clean checkout had no locked limits beside it; the release run compared them) | **SIGNOFF PASS dme_rp: 30 passed** |
| DME/TACAN (`dme_rp_tacan`) | run 38 from `88d2bc0`, final DEF MD5 `8ef28059...` (run 37 rebuilt) | **SIGNOFF PASS dme_rp_tacan: 31 passed** | **SIGNOFF PASS dme_rp_tacan: 31 passed** |

Every figure below comes from run 38's release runs at commit `88d2bc0`,
unless another run is named; the record is `runs/r38_release.rst`. Only
`SIGNOFF PASS` of the sign-off command counts as signed off, and both
revisions have it.

| Target | Specification | DME | DME/TACAN | Check |
|---|---|---|---|---|
| Core clock, setup, slow corner | 160 MHz, slack >= 0 | +0.277 ns | +0.030 ns | sign-off slack |
| Hold, all corners and both modes | slack >= 0 | +0.056 ns | +0.037 ns | sign-off slack |
| Clock slew at typical | at most 150 ps | 111 ps | 129 ps | sign-off clocks |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 19 of 19 | 19 of 19 | sign-off electrical |
| DRC (kit's deck, extra rules off) | clean | clean | clean | sign-off drc |
| LVS | clean | clean | clean | sign-off lvs |
| Static IR drop at the strap ends | at most 3% | 0.72% VDD, 0.85% VSS | 1.08% VDD, 1.03% VSS | sign-off ir |
| Grid current density | kit's limits | worst 0.36 of the limit (Metal1) | worst 0.49 of the limit (Metal1) | `flow/check_current.py` |
| Power on the workload | reported | 78.4 mW | 88.4 mW | sign-off power |
| Outline | die at most 5,134,883 um² | 2,607.36 x 1,969.38 um | same, pins identical | sign-off goals, frozen; `make compare_abstracts` |
| Utilization, cells over core less macros | 59% (DME), 64% (DME/TACAN) | 59.1% | 64.9% | `make check` |
| Global route | no overflow | 0 edges | 18 edges (open item) | `make check_overflow` |
| Router violations | 0 | 0 | 0 | `make check_routed` |
| Scan | 8 chains | 3,211 or 3,212 flops | 3,518 or 3,519 flops | `make scan_shift` |
| Reset, four-state | no control output unknown | none | none | `make reset_x` |
| Routed netlist against RTL | proved | proved | sign-off equiv passes; own job proved after the release, with the RTL's unknown values as don't care | `make equiv`, sign-off equiv |
| Coverage | 90% lines and branches | 98.4%, 97.3% | 97.9%, 96.8% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| Gate simulation | the bench passes | 20 of 20 | 24 of 24 | sign-off gatesim |
| Throughput | at most 2.0 cycles a pair | 1.455 | 1.477 (with a TACAN station) | `FIGURE assoc_cycles_per_pair` |
| Synthesized size | about 100,000 / 108,000 cells | 100,820 | 112,115 | synthesis |

Closed: the specification and reference model of both revisions (with the
TACAN signal, recognition, correlator and registers in the interface
specification, sections 5.9 and 5.10), the RTL of both revisions, the
testbench runs of both, the design review of the DME/TACAN plan and
specification (T1 to T15), the flow of both revisions with CI of both side by
side, every sign-off check of both revisions at the release bars, the hand-off
views, the integration notes (`doc/integration.rst`), and the grid
current-density and abstract comparison checks.

Open:

- DME/TACAN's final global route leaves 18 gcell edges over the adjusted
  capacity where the tiles' event words meet the correlator; they are ORed at
  the top level without a register at each tile. Detailed routing is clean,
  and `signoff/pending` lists the item. A registered chain along each tile
  stripe would cure it, at about 440 flops and a new layout.
- The own equivalence job of DME/TACAN was undecided at its 900 s budget in
  the release build (the release lists it as open). The correlator leaves its
  buffer read at index 6 and 7 undefined, which the index never takes; with
  the RTL's unknown values taken as don't care (DME/TACAN only), the job
  proves the routed netlist after the release. DME's job keeps unknown
  values free.
- DME/TACAN synthesizes to 112,115 cells against about 108,000, because the
  correlator is 7,233 cells against the plan's 4,000.
- The correlator resolves bearing within 1 degree in about 95% of
  two-rotation windows in the model (rms 0.5 degree); each tone leaks into the
  other's sums (design review T6). A pulse from another station inside a
  reference group keeps that group from being recognized.
- The bench takes about 100 s (DME/TACAN, 12 runs) and 50 s (DME, 10 runs)
  in sign-off against an aim of 40 s, because a bearing record needs two
  rotations even at the compressed test rate.
- Five mutants of the DME RTL survive that cannot change the ports; the test
  plan (`tb/README.rst`) gives the reason for each. The model applies a
  `THRESHOLD` or `MODE` change to a whole enabled stretch and restarts a tile
  on a `CHANNEL` change, where the RTL follows the timing of the interface
  specification (section 3.1); no case depends on the difference.
- The kit's extra DRC rules and metal density are not run, the SRAMs are
  black boxes to DRC and LVS, power leaves out glitches, and IR drop is
  static only.
- The constraints source the sign-off command's SDC helper, which is not part
  of the hand-off views.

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
| `make equiv` | routed netlist against the RTL (DME/TACAN with the RTL's unknown values as don't care; see `tools/README.rst`) |
| `make scan_shift`, `make reset_x` | the gate-level scan shift and four-state reset checks, with `_selftest` variants |
| `signoff run signoff/dme_rp.toml --only design,bench` | the testbench on the RTL |
