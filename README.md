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

## Status

The figures below come from run 28 (its record is in `runs/`, with runs 23
to 29). The whole sign-off run, `signoff run signoff/dme_rp.toml -j 8
--record`, on that layout as built by commit `4525ea6` ends
`SIGNOFF PASS dme_rp: 29 passed`. `make ci` from a clean checkout of the
same commit passes 8 of 8 steps in 29 minutes, rebuilds the final DEF bit for
bit and runs the own checks on it, which pass, so the **DME revision is
signed off**. `signoff/pending` lists no open item: placement with ideal clocks
meets setup (+0.274 ns, -1.728 ns on run 22), and the final global route has
no gcell edge over the adjusted capacity. `make signoff` from a clean
checkout of commit `f64189f` (release run, 8 threads) rebuilt the same final
DEF (MD5 `ef7672d0...`), passed the own checks and ended
`SIGNOFF PASS dme_rp: 29 passed`. The DME/TACAN revision's specification,
model and RTL are under way; it is not laid out or signed off yet, so the
block as a whole (both revisions) is not signed off.

**RTL freeze.** The RTL of the DME revision is frozen at the state of run 13;
the layout runs since then made no RTL change. A later RTL change needs a
reason from a sign-off report, a review finding or a failing test, and is
recorded in the run records (Design Plan, section 7.1.1).

**Outline.** Frozen at RTL freeze from run 13's placed cell area by the
specification's rule (59% over the core less the macros, near 4:3): core
2,583.36 x 1,939.14 um (5.009 mm²), die 2,607.36 x 1,969.38 um (5.135 mm²,
height over width 0.755). Run 28 places 2,463,073 um² of cells in it, 59.1%
by `make check`.

| Target | Specification | Measured (run 28) | Check |
|---|---|---|---|
| Core clock, setup, slow corner | 160 MHz, slack >= 0 | +0.277 ns (func, slow); +1.381 ns typical, +1.866 ns fast; shift +5.156 ns | sign-off slack |
| Hold, all corners and both modes | slack >= 0 | +0.056 ns at worst (func and shift, fast) | sign-off slack |
| Register clock | 40 MHz | met | sign-off slack |
| Clock slew at typical | at most 150 ps | 111 ps | sign-off clocks |
| Port registers about the mean clock arrival | within sign-off's window | passes, 16 of 16 items (clk 0.199 ns, reg_clk 0.009 ns at slow) | sign-off clocks |
| SRAM clock lead over its bank registers | 0.6 to 0.8 ns | 0.627 to 0.755 ns at the slow corner, none outside | `make clock_report` |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each port | passes, 19 of 19 items | sign-off electrical |
| DRC (kit's deck, extra rules off) | clean | clean, 3 of 3 items | sign-off drc |
| LVS | clean | clean, 10 of 10 items | sign-off lvs |
| Router's checker, opens, shorts | clean | clean, 6 of 6 items | sign-off routing |
| Static IR drop, fed at the TopMetal1 strap ends north and south | at most 3% | 0.72% (8.63 mV) on VDD, 0.85% (10.2 mV) on VSS | sign-off ir |
| Power on the workload | reported | 78.4 mW at typical (clock 21.0 mW) | sign-off power |
| Global route | no overflow | 0 gcell edges over the adjusted capacity after the final global route | `make check_overflow` |
| Router violations after the fix stage | 0 | 0 | `make check_routed` |
| Utilization, cells over core less macros | 59% | 59.1% | `make check` |
| Scan | 8 chains, lockups, trees on `scan_en` and `test_mode` | 8 chains of 3,211 or 3,212 flops; shift through all pass | `make scan_shift` |
| Reset, four-state | no control output unknown | none unknown | `make reset_x` |
| Routed netlist against RTL | proved | proved | `make equiv`, sign-off equiv |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.1% of branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| Gate simulation of the final netlist | the bench passes | 18 of 18 | sign-off gatesim |
| Synthesized size | about 100,000 cells (DME) | 100,820 cells, 25,690 registers | synthesis |

Closed: the specification and reference model, the full RTL of the DME
revision (frozen), the self-checking testbench with coverage and mutants, the
constraints of both modes, synthesis, the frozen outline, power grid, scan
insertion, placement, clock trees with the SRAM clock lead, routing, the ECO
and fix stages to GDS, the hand-off views, and every sign-off check of the
DME revision.

Open (`signoff/pending` lists no item):

- The spine's vertical routes stay the tightest part of the die: run 28's
  final global route has no gcell edge over the adjusted capacity and 0.8%
  of the die above what detailed routing can fill, but runs 23 to 26 at
  other settings left 1 or 2 edges by the draw of the router's last passes
  (record of runs 23 to 29).
- The fix stage times on its own extraction with sign-off's capacitance
  factors; on runs 17 to 22 it read up to 0.07 ns more setup slack than
  sign-off, which its margin of 0.15 ns covers, and on run 28 0.093 ns less.
- The report arbiter and the time base stand in the middle spine region,
  away from their regional reset synchronizers in the south and north spine
  (design review R16); recovery is met with over 0.6 ns in hand.
- The DME/TACAN logic (burst recognition and the bearing correlator) is not
  written yet; its ports, record format and register addresses are reserved.
  The DME/TACAN revision has not been taken through layout.
- The testbench's runs take about 93 s together in Verilator, against an aim
  of 40 s, which makes gate simulation and mutants slow.
- Five mutants of the RTL survive that cannot change the ports; the test plan
  (`tb/README.rst`) gives the reason for each.
- The kit's extra DRC rules and metal density are not run
  (`[decks] extra_rules = false`: over 40 minutes on one core without
  finishing), and the SRAMs are black boxes to DRC and LVS. Power leaves out
  glitches, and IR drop is static only.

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
| `make ci` | the test command: function checks with coverage and mutants, the flow at full size to GDS, equivalence of the routed netlist, early sign-off, the floorplan, routed-database, slack and overflow checks with their self-tests, and the gate-level scan and reset checks |
| `make signoff` | every result from a clean checkout to GDS and the hand-off views, the own checks, then the whole sign-off run |
| `make place`, `make fix`, `make gds` | the flow through placement, through the fix stage, and the GDS and picture |
| `make handoff` | the views for chip integration in `build/dme_rp/handoff/`: the LEF abstract, a Liberty model and SPEF parasitics for each of the slow, typical and fast corners, the final netlist and GDS, and both SDC files |
| `make check`, `make check_selftest` | utilization, floorplan and scan targets, and the check's self-test |
| `make check_routed`, `make check_routed_selftest` | supplies, wiring, macros and router violations of the final database |
| `make check_overflow` | gcell edges over the adjusted capacity after the final global route, against the open items, with the check's self-test |
| `make clock_report` | skew, insertion delay, port registers and SRAM clock lead, with the leads outside their band counted |
| `make equiv` | routed netlist against the RTL |
| `make scan_shift`, `make reset_x` | the gate-level scan shift and four-state reset checks, with `_selftest` variants |
| `signoff run signoff/dme_rp.toml --only design,bench` | the testbench on the RTL |
