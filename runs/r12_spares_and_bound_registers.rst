Run 12: spare cells and bound channel registers, release 1.2
=============================================================

Release 1.2 keeps the netlist, outline and pins of release 1.1 and adds 48 clusters of spare cells to the base
layers. It also binds the registers that drive the macros' address and control pins to their stack channels' pin
strips (design review R42) and limits the channel stage to data and control inputs (R43). Runs 12a to 12c were
development builds of the working tree and stopped at global routing. Run 12d is the build of the release's commit
from a clean checkout, with ``make signoff``.

12a: every macro driver bound
-----------------------------

The slices stage bound every register that drives the macro inputs of one stack, 43 in each calibration stack (8
address, 2 write enable, the projector select and the 32 write words) and 18 in stack B, to the strips' rows beyond the
capture rows. The spares stage placed 45 clusters (693 spare cells, 267 tie cells, 14,490 um2), and the largest
distance from a register to its nearest cluster was 265.8 um. The placement gate failed at first:

.. code-block:: text

   FAIL timing setup: Warning: There are 78 unclocked register/latch pins.

Those were the spare flip-flops' clock pins, which are on tie cells by plan, so the gate now counts them apart (0
problems, 78 spare cell pins left out). The sign-off's early run on the placed database passed ``constrained`` with
them (19 of 19 items). The clock tree stage ended at +0.064 ns less than in run 11a, but global routing fell apart:

.. code-block:: text

   after hold repair: setup slack -0.064 ns, hold slack 0.050 ns            (clock tree; 11a: +0.001 ns)
   after global routing: setup slack -5.326 ns, hold slack -1.161 ns        (11a: -0.845 ns, -0.042 ns)
   after hold repair: setup slack -4.154 ns, hold slack -0.917 ns           (11a: -0.143 ns, +0.051 ns)

On the global routes, the clock gate of stack A's counter copy stood in the channel and drove its tree's root buffer
above the stack (1.44 ns through the ``sg13g2_slgcp_1``), and the capture rows' trees had their root buffers above
the stack, so the capture clock went round the stack's end twice and came 1.1 ns late at the fast corner. The strips'
free rows were filled by the bound write words, so the legalizer had put the tree builder's buffers above the stack.
The address registers' inputs came round the stack as well (a ``sg13g2_nor4_1`` at 4.9 ns of slew). The run was
stopped after global routing.

A trial of the clock tree stage on 12a's placed database, with the spare flip-flops marked dont_touch, gave the same
figures as without, so every spare is dont_touch from 12b on.

12b: address and control registers only
---------------------------------------

Only registers that drive an address or control pin are bound: 11 in each calibration stack (8 address, 2 write
enable and the projector select) and 18 in stack B, each within 47 um of its pins' middle. The write words stay with
the stack copies. ``cal_enable_q``, which drives all four calibration macros, stays free. The spares took 48 clusters
from here on (744 spare cells, 288 tie cells, 15,546 um2), with two more above each outer lane channel (design review
R47).

.. code-block:: text

   after hold repair: setup slack 0.001 ns, hold slack 0.050 ns             (clock tree)
   after global routing: setup slack -2.337 ns, hold slack -1.374 ns
   after hold repair: setup slack -2.294 ns, hold slack -0.816 ns

The capture rows' trees still had buffers above the stacks (CAL1's root buffer at (651.4, 362.9) um, its gate at
(631.2, 219.2) um), and the worst hold path at the fast corner was a scan input of CAL2's capture row, clocked at
1.94 ns against 0.75 ns at its launch register. The hold repair then broke setup.

12c: clock buffers moved into the channels
------------------------------------------

The clock tree stage now moves every clock buffer whose loads all stand in one stack channel into that channel's
strip, at its loads' middle, and its driver follows in the next pass. On 12b's placed database it moved 111 buffers
in 8 passes and left 5 outside, and the clock pins that needed a leaf buffer of their own in the channel fell from
31 to 14:

.. code-block:: text

   after hold repair: setup slack 0.001 ns, hold slack 0.050 ns             (clock tree)
   after global routing: setup slack -2.088 ns, hold slack -0.697 ns
   after electrical repair: setup slack -0.672 ns, hold slack -0.697 ns
   after setup repair: setup slack -0.184 ns
   after hold repair: setup slack -0.259 ns, hold slack 0.050 ns

Setup after the global-route repair is 0.116 ns worse than run 11a's. The worst paths before that repair end at the
bound address registers and write enables, whose next-state logic stands above the stack, so the long wire round the
stack's end moved from their outputs (which have about 5 ns of slack at the macro pins) to their inputs. The ECO is
left to close it, with its target raised to release 1.1's +0.064 ns. A buffer is now moved once only, so a buffer that
the legalizer takes out of a full strip again is left there.

12d: clean checkout
-------------------

``make signoff THREADS=8`` on a clean checkout of d7dc49c. The spares stage placed the 48 clusters with the largest
distance from a register to its nearest cluster at 256.7 um (bound 300 um). Placement, the clock tree and global
routing followed 12c, and detailed routing left 9 antenna nets for the ECO:

.. code-block:: text

   after timing repair: worst slack -0.054 ns                               (resize)
   after hold repair: setup slack 0.001 ns, hold slack 0.050 ns             (clock tree)
   after global routing: setup slack -0.961 ns, hold slack -0.204 ns
   after hold repair: setup slack -0.178 ns, hold slack -0.084 ns

On the extracted wires of the routed database, before the ECO, setup was -1.452 ns (run 11a: -0.588 ns), with TNS
-16.6 ns, hold -0.446 ns, and 98 slew and 41 capacitance pins over their limits:

.. code-block:: text

   u_beat_ctrl.lb_read_address_q[7]$_SDFF_PP0_/D    8.483    9.934   -1.452 (VIOLATED)
   u_beat_ctrl.cal_address_q[11]$_DFF_P_/D          8.228    9.568   -1.341 (VIOLATED)
   u_beat_ctrl.cal_address_q[10]$_DFF_P_/D          8.729    9.844   -1.114 (VIOLATED)
   u_beat_ctrl.lb_read_address_q[4]$_SDFF_PP0_/D    8.498    9.526   -1.028 (VIOLATED)
   u_regs.rdata_q[28]$_DFF_P_/D                     8.144    8.598   -0.454 (VIOLATED)

The ECO's first round brought setup to -1.186 ns (``u_beat_ctrl.gen_stack[0].read_q[7]``, then
``cal_address_q[13]`` at -1.072 ns) and its second to -1.205 ns, so it was not converging. The run then stopped when
the machine was restarted, and it could not have been signed off in any case: the spares stage had named each tie net
like its tie cell, and a trial of the sign-off's ``parasitics`` check on the routed database failed on exactly those
nets, since a SPEF node of a net named like an instance reads as that instance's pin (279 tie nets without
parasitics). The tie nets now carry a ``_net`` suffix. The cause of the routed setup is in run 13.
