=====================================================
Runs
=====================================================

Every run that decided something has a record in this folder. The table
gives the stage each run reached and its figures; slack is at the slow corner
with derates, before the clock tree unless stated. A dash marks a figure that
the stage does not give.

===  ============================  ==============  ========  =========  =======  ========  =====  =====================
Run  Change                        Stage reached   WNS (ns)  TNS (ns)   Hold     Overflow  DRC    Area
===  ============================  ==============  ========  =========  =======  ========  =====  =====================
01   first full RTL, 14 lanes      synthesis       -1.58     \-         \-       \-        \-     144,509 cells
02   tile stepped, LANES sweep     synthesis       -0.92     -423       \-       \-        \-     100,625 cells at 13
03   one clock gate per unit       synthesis       \-        \-         \-       \-        \-     130,618 cells
04   first placement, 13 lanes     placement       -2.63     -61        -0.10    \-        \-     2.50 mm² at 68.0%
05   regional resets, sizing       placement       -0.20     -2.90      +0.002   \-        \-     2.46 mm² at 57.5%
06   arbiter read, clean checkout  placement       +0.022    0          +0.001   \-        \-     2.46 mm² at 57.5%
===  ============================  ==============  ========  =========  =======  ========  =====  =====================

Runs 01 to 03 are judged on the synthesized netlist with ideal clocks. No run
has reached global routing, so overflow and DRC are not measured.
