===============================================================
Run 17: Via Resistance and a Fix Stage on Sign-off's Parasitics
===============================================================

1 Run
=====

Run 17 is the fix stage alone, rewritten, on run 16's ECO database, with the
final DEF timed by ``signoff run signoff/dme_rp.toml --only slack``. It was
made to find why the router's readings and sign-off's disagreed on run 16's
failing paths, and to test the cure before a whole flow.

2 Diagnosis
===========

On run 16's final layout the router's plain table timing read the worst
register read path (``u_regs.rbus_addr[5]`` to
``g_lane[8].u_tile.u_regs.read_q[15]``) at +1.49 ns, and sign-off at
-0.259 ns. The router read the same path at -0.267 ns once it was given
sign-off's SPEF file, so the timers agree and the parasitics do not. The
three long nets of the path (about 1.6 mm each, mostly Metal4 and Metal5)
carry 130 to 160 vias. The platform's RC settings give every via 2 ohms, and
the technology LEF, which sign-off's extraction reads, 20 ohms for Via1 to
Via4. The last of the three nets had 1,026 ohms in the router's extraction
and 3,968 ohms in sign-off's; with the LEF's via resistance set, the router
extracted 3,942 ohms.

Sign-off also writes its slow corner's SPEF with a capacitance unit of
1.12 pF and its fast corner's with 0.88 pF, so wire capacitance counts 12%
higher at the slow corner and 12% lower at the fast one. With the LEF's vias
and that factor, the router's table timing of run 16's final layout read the
following against sign-off.

=========================================================  =========  ========
Endpoint                                                   Router     Sign-off
=========================================================  =========  ========
``g_lane[8].u_tile.u_regs.read_q[15]``                     -0.17      -0.259
``g_lane[5].u_tile.u_tracker.report_valid``                -0.15      -0.253
``u_log.flush_expired_q``                                  -0.12      -0.174
``u_assoc.entry_valid_q[1][0]``                            +0.06      +0.033
``g_lane[10].u_tile.u_filter.sum_q[23]``                   +0.08      +0.157
=========================================================  =========  ========

The ECO and fix stages of runs 14 to 16 had timed late data 2% high with
coupling, which stood in for the missing via resistance on some paths and
was 0.6 ns too pessimistic on others (the association engine's entry valid
bits read -0.57 ns, sign-off +0.03 ns).

3 Fix
=====

``flow/rc.tcl`` takes the platform's layer figures and sets each via's
resistance from the technology LEF, for every stage. The fix stage now
extracts, writes the SPEF with sign-off's capacitance factor for each corner
and reads it back, and times by the tables alone. In rounds of sizing and
buffering with no cell moved (setup margin 0.05 ns), each followed by hold
repair and by routing of the touched nets, it repairs until the extracted
layout meets setup and hold, in three rounds at most.

4 Result
========

The following table gives the fix stage's readings and sign-off's on the
final layout.

================================  ==========  ==========  =========
Reading                           Setup (ns)  TNS (ns)    Hold (ns)
================================  ==========  ==========  =========
Fix stage, start (run 16's ECO)   -0.189      -0.383      +0.059
Fix stage, after round 1          +0.056      0           +0.061
Sign-off, func and shift          +0.060      0           +0.061
================================  ==========  ==========  =========

Round 1 changed 137 cells and routed 303 nets again, and the stage ended
after round 2's extraction, in 100 seconds on four threads. Sign-off's slack
check passed every item but its pending row, which no longer had a miss
under it::

  FAIL  slack        42 of 43 items passed, 763 s
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the
        pending row dme_rp:slack:setup/func/slow_1p08V_125C: remove the row
  figures: period_ns=6.25 setup_slack_ns=0.060443 hold_slack_ns=0.060547

The fix stage read 0.004 ns less setup slack than sign-off. A first try of
the same stage set each via's resistance from the database, which by then
held the platform's 2 ohms, so only the capacitance factor took effect; it
read +0.071 ns and sign-off +0.063 ns on its layout. Only the slack check ran
on these layouts; the whole flow was then made again with the via resistance
in every stage (run 18).
