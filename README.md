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

**Release 1.3 is commit `3b1ed27`.** Both revisions sign off there: `make
signoff` and then `make release` in a checkout of that commit (run 56) ended
`SIGNOFF PASS` for each, in the whole run and in the release run. `make ci`
from a clean checkout passed for both at commit `38cc97d` (run 58), which
adds to `3b1ed27` only the open item of DME's scan shift hold in the CI's
own check; `make ci` of `3b1ed27` itself (run 57) failed that step, because
the item was not yet listed. The layouts of run 56 were built from a clean
checkout of commit `2dc8d6d` with an empty build folder; `3b1ed27` adds only
the floorplan check's reading of the open utilization items, which no stage
reads, and its final DEFs are those of runs 54 and 55 bit for bit. Release 1.2 was commit `801715b` (run
48), release 1.1 commit `e4fc241` (run 43) and release 1.0 commit `88d2bc0`
(run 38).

From 1.2 to 1.3 the RTL, and so the layout, of both revisions changed. Each
tile's edge timer keeps the time of every sample in its history: a flag for a
zero of T since the previous sample and the time's five low bits with each
entry, and the oldest entry's whole time. A pulse is therefore timed on the
base of its own crossing sample however many zeros of T follow it, such as a
sync held for several edges or two syncs close together, and the time base no
longer drives an offset to the tiles. This costs about 140 registers a tile,
and in the frozen outline the placed cells fill 63.0% (DME) and 69.4%
(DME/TACAN) of the core less the macros, against the specification's 59% and
64%. The tile regions are packed to 84% and 88% so that the channel mouths
stay free, and the DME engine's region spreads over the spine's free height.
The testbench has two new cases: `sync_repeat`, which release 1.2's RTL
fails, and `channel_move`, which moves every tile to another channel while it
runs.

<img src="doc/layout_tacan.png" alt="Routed DME/TACAN layout, release 1.3, run 56" width="520">

The picture is the routed DME/TACAN revision of release 1.3 (run 56): the 17
SRAM macros in two columns at the west and east edges with their capture
registers in the channels, the station tiles beside them, the association
engine with the report arbiter and the time base in the middle of the spine,
the bearing correlator's region over the top of the east column, and the
TopMetal1 straps of the power grid. `doc/layout.png` shows the DME layout in
the same outline (run 56). `make doc_picture` scales either from the final
layout's picture.

## Status

| Revision | Layout | Whole sign-off run (`make signoff`) | Release run (`make release`) |
|---|---|---|---|
| DME (`dme_rp`) | run 56 from `3b1ed27`, final DEF MD5 `066146e9...` (run 54's) | **SIGNOFF PASS dme_rp: 30 passed** | **SIGNOFF PASS dme_rp: 30 passed** |
| DME/TACAN (`dme_rp_tacan`) | run 56 from `3b1ed27`, final DEF MD5 `7bcc1b72...` (run 55's) | **SIGNOFF PASS dme_rp_tacan: 31 passed** | **SIGNOFF PASS dme_rp_tacan: 31 passed** |

Every figure of the following table comes from run 56 at commit `3b1ed27`,
unless another run is named; the record is `runs/r50_zeros.rst`. Only
`SIGNOFF PASS` of the sign-off command counts as signed off, and both
revisions have it.

| Target | Specification | DME | DME/TACAN | Check |
|---|---|---|---|---|
| Core clock, setup, slow corner | 160 MHz, slack >= 0 | +0.095 ns | +0.082 ns | sign-off slack |
| Hold, all corners and both modes | slack >= 0 | +0.044 ns | +0.066 ns | sign-off slack |
| Scan shift in CI, slow and fast corners | slack >= 0 | setup +5.129 ns, hold -0.009 ns (open) | setup +5.137 ns, hold +0.066 ns | `make shift_slack` (run 58) |
| Clock slew at typical | at most 150 ps | 120 ps | 105 ps | sign-off clocks |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 19 of 19 | 19 of 19 | sign-off electrical |
| DRC (kit's deck, extra rules off) | clean | clean | clean | sign-off drc |
| LVS | clean | clean | clean | sign-off lvs |
| Static IR drop at the strap ends | at most 3% | 0.86% VDD, 0.69% VSS | 1.27% VDD, 1.37% VSS | sign-off ir |
| Grid current density | kit's limits | worst 0.42 of the limit (Metal1) | worst 0.57 of the limit (Metal1) | `flow/check_current.py` |
| Power on the workload | reported | 82.9 mW | 85.6 mW | sign-off power |
| Outline | die at most 5,134,883 um² | 2,607.36 x 1,969.38 um | same, pins identical | sign-off goals, frozen; `make compare_abstracts` |
| Utilization, cells over core less macros | 59% (DME), 64% (DME/TACAN) | **63.0%, open** | **69.4%, open** | `make check` |
| Global route | no overflow | 0 edges | 0 edges | `make check_overflow` |
| Router violations | 0 | 0 | 0 | `make check_routed` |
| Scan | 8 chains | 3,422 or 3,423 flops | 3,792 or 3,793 flops | `make scan_shift` |
| Reset, four-state | no control output unknown | none | none | `make reset_x` |
| Routed netlist against RTL | proved | proved | proved | `make equiv`, sign-off equiv |
| Hand-off SDCs read back | no error, same slacks | fast func setup 2.6 ps apart | fast func setup 0.3 ps apart | `make check_handoff_sdc` |
| Coverage | 90% lines and branches | 98.6%, 97.5% | 98.3%, 97.2% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| Gate simulation | the bench passes | 20 of 20 | 24 of 24 | sign-off gatesim |
| Throughput | at most 2.0 cycles a pair | 1.455 | 1.477 (with a TACAN station) | `FIGURE assoc_cycles_per_pair` |
| Synthesized size | about 100,000 / 108,000 cells | 107,429 | 119,521 | synthesis |

The changes from release 1.2 (run 48, commit `801715b`) to release 1.3
(run 56, commit `3b1ed27`) are listed in the following table.

| Figure | DME 1.2 | DME 1.3 | DME/TACAN 1.2 | DME/TACAN 1.3 |
|---|---|---|---|---|
| Setup slack, func, slow corner (sign-off) | +0.083 ns | +0.095 ns | +0.138 ns | +0.082 ns |
| Hold slack, worst corner and mode (sign-off) | +0.055 ns | +0.044 ns | +0.052 ns | +0.066 ns |
| Synthesized cells, registers | 102,596, 25,537 | 107,429, 27,377 | 114,625, 28,500 | 119,521, 30,340 |
| Utilization (`make check`) | 59.4% | 63.0% | 65.9% | 69.4% |
| Detailed route wire length | 10.37 m | 10.15 m | 9.55 m | 9.73 m |
| Power on the workload | 79.6 mW | 82.9 mW | 82.3 mW | 85.6 mW |
| Clock slew at typical | 105 ps | 120 ps | 120 ps | 105 ps |

Closed: the specification and reference model of both revisions (with the
TACAN signal, recognition, event chains, correlator and registers in the
interface specification, sections 5.9 and 5.10), the RTL of both revisions,
with the report stream and the pulse time across any number of zeros of T as
the interface specification gives them (sections 3.2, 3.3, 5.3, 5.8, 5.10
and 9), the testbench runs of both, the design review of the DME/TACAN plan
and specification (T1 to T16), the flow of both revisions with CI of both
side by side, functional and scan shift slack included, every sign-off check
of both revisions at the release bars, the global route of both without
overflow, the hand-off views with stand-alone SDCs and their read-back, the
integration notes (`doc/integration.rst`), and the grid current-density and
abstract comparison checks. `signoff/pending` lists five open items, which no
sign-off check judges: the utilization of each revision, the placement
hold slack of each, and DME's scan shift hold in the CI's own check.

Open:

- Utilization is 63.0% (DME) and 69.4% (DME/TACAN) after placement, against
  the specification's 59% and 64% and the floorplan check's tolerance of 3
  points. The edge timer's sample times take about 140 registers a tile in
  the outline frozen at 59%. `signoff/pending` lists both as `utilization`
  and `tacan_utilization`, and `make check` fails if either goes unlisted
  or is met while listed.
- After placement, with ideal clocks at the slow corner, hold reads
  -0.107 ns in DME (lane 2's bank address register into its SRAM's
  `A_ADDR[4]`, run 54) and -0.161 ns in DME/TACAN (lane 2's bank mask
  register into `A_BM[31]`, run 55), against the SRAM's library hold of
  0.631 and 0.753 ns and 0.050 ns of uncertainty. Hold is repaired after
  the clock tree; the fix stage reads +0.045 and +0.066 ns, and sign-off
  +0.044 ns and +0.066 ns. `signoff/pending` lists both, and the slack step
  of `make ci` fails if either goes unlisted or is met while listed.
- The CI's scan shift check reads -0.009 ns of hold at the fast corner in
  DME (run 58), from chain 7's last flop, lane 12's edge timer history
  register, into `scan_out[7]`, whose clock arrives 0.23 ns before the
  reference register's. The check loads both corners in one session and
  picks its own reference register; sign-off's shift-mode hold at the fast
  corner reads +0.060 ns at worst on the same layout (run 56).
  `signoff/pending` lists it as `shift_hold_slack`.
- DME/TACAN's setup slack is +0.082 ns at sign-off and +0.036 ns in the fix
  stage, at lane 11's pair decoder, a thin margin.
- The hand-off SDCs name one reference register for the port budgets of each
  clock, where the sources pick the register nearest the mean clock arrival
  at each corner anew. Read back, the worst functional setup slack at the
  fast corner, which starts at a port, differs from the source's reading by
  2.6 ps (DME) and 0.3 ps (DME/TACAN), within the arrival gap of the two
  registers and 0.1 ps of rounding (integration notes, section 5.4). Every
  other worst slack of the read-back is equal.
- DME/TACAN synthesizes to 119,521 cells against about 108,000: the
  correlator is 6,319 cells against the plan's 4,000, the event chains add
  1,800, and the edge timers' sample times about 4,900.
- The correlator resolves bearing within 1 degree in about 95% of
  two-rotation windows in the model (rms 0.5 degree); each tone leaks into the
  other's sums (design review T6). A pulse from another station inside a
  reference group keeps that group from being recognized.
- The bench takes 166 s (DME/TACAN, 12 runs) and 65 s (DME, 10 runs)
  in the whole runs of run 56 against an aim of 40 s, because a bearing
  record needs two rotations even at the compressed test rate.
- Mutants of both revisions survive that cannot change the ports; the test
  plan (`tb/README.rst`) gives the reason for each. The model applies a
  `THRESHOLD` or `MODE` change to a whole enabled stretch and restarts a tile
  on a `CHANNEL` change, where the RTL follows the timing of the interface
  specification (section 3.1). `channel_move` and `gating` are built so that
  the difference does not show, so no case tests that the pulse list keeps
  its entries across a `CHANNEL` change.
- The bearing record that `bearing_stall` has dropped at a restart is one
  with the loss bit set, not one with a bearing, because a bearing at that
  point would take two more rotations (about 130,000 cycles). The correlator
  holds both kinds in one register and clears its valid bit at a restart.
- The interface specification (section 5.10) does not say what becomes of a
  reference event that a tile sends just after it takes `intg_sync`, from a
  pulse timed before its runs were cleared. The RTL discards it, and the
  model does the same. After a core reset the RTL starts with no 32-cycle
  discard, where section 5.10 counts the reset as a restart; the ports
  cannot show it, because the reset also clears the chains and deselects
  every tile.
- The bearing runs place their station change, sync and core reset at leads
  found on the 1.1 RTL, which put an event on a chain or the reset inside a
  record's computation. Their expected results hold at any placement, but a
  change of the RTL's timing can make the runs less sensitive.
- Sign-off's RTL comparison rests some compare points on random cycles
  (568 of 84,917 for DME and 562 of 93,806 for DME/TACAN, on 20,000 random
  cycles), which its notes list.
- The kit's extra DRC rules and metal density are not run, the SRAMs are
  black boxes to DRC and LVS, power leaves out glitches, and IR drop is
  static only.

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
| `make ci` | the test command, for both revisions side by side: function checks with coverage and mutants, the flow at full size to GDS, equivalence of the routed netlist, early sign-off, the floorplan, routed-database, slack, shift slack and overflow checks with their self-tests, and the gate-level scan and reset checks |
| `make signoff` | for each revision, every result from a clean checkout to GDS and the hand-off views, the own checks, the whole sign-off run and the grid current check; then the abstract comparison |
| `make release` | after `make signoff` in the same checkout, `signoff run --release` of each revision, where nothing may be open (`SIGNOFF_JOBS=14` gives a sign-off run more of the machine; it changes no figure) |
| `make DESIGN=dme_rp_tacan BUILD=build/dme_rp_tacan TARGET` | any target below for the DME/TACAN revision (the default is DME) |
| `make compare_abstracts`, `make check_current` | the two revisions' LEF abstracts compared, and the grid's currents from the last sign-off run against the kit's limits |
| `make place`, `make fix`, `make gds` | the flow through placement, through the fix stage, and the GDS and picture |
| `make handoff` | the views for chip integration in `build/<revision>/handoff/`: the LEF abstract, a Liberty model and SPEF parasitics for each of the slow, typical and fast corners, the final netlist and GDS, and both SDC files, which source no installed file |
| `make check_handoff_sdc`, `make check_handoff_sdc_selftest` | each hand-off SDC and its source read back in the open timer at the slow and fast corners, and the check's self-test |
| `make check`, `make check_selftest` | utilization against the open items, floorplan and scan targets, and the check's self-test |
| `make check_routed`, `make check_routed_selftest` | supplies, wiring, macros and router violations of the final database |
| `make shift_slack`, `make shift_slack_selftest` | setup and hold in scan shift mode at the slow and fast corners on the fix stage's database, against the open items, and the check's self-test |
| `make check_overflow` | gcell edges over the adjusted capacity after the final global route, against the open items, with the check's self-test |
| `make clock_report` | skew, insertion delay, port registers and SRAM clock lead, with the leads outside their band counted |
| `make equiv` | routed netlist against the RTL, with the RTL's unknown values free (see `tools/README.rst`) |
| `make scan_shift`, `make reset_x` | the gate-level scan shift and four-state reset checks, with `_selftest` variants |
| `signoff run signoff/dme_rp.toml --only design,bench` | the testbench on the RTL |
