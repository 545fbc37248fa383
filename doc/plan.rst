POMBAL-NLEC design plan
=======================

POMBAL-NLEC removes the second- and third-order echo that each port's line driver leaves behind the linear
canceller of a four-port long-reach industrial Ethernet field switch. Each port runs full duplex at 8.33 MBd,
so one symbol lasts 16 cycles of the 133.33 MHz core clock. For every symbol the canceller forms a replica from
48 active product terms of the last 14 transmit codes, and adapts their coefficients by delayed LMS. A shared
scorer looks for strong terms among the 617 inactive ones and promotes them.

The design is built in IHP SG13G2 as four copies of one hardened port partition, ``nlec_port`` (instances
``u_port0`` to ``u_port3``), and a shared top, ``nlec_top``. Every port, register and outcome is specified in the
interface specification.

Partition
---------

Each partition holds three MAC lanes, one per coefficient bank. A bank is a two-port 256 x 32 SRAM
(RM_IHPSG13_2P_256x32_c2_bm_bist) that holds a third of the 665-term pool. A term's home is bank ``t mod 3`` at
word ``t div 3``, so banks 0 and 1 use words 0 to 221 and bank 2 words 0 to 220. A word holds the 24-bit
coefficient in bits 31:8 and the 8-bit age in bits 7:0, and bits 31:16 enter the multiply.

The units, each in its own file:

- Sequencer. Starts a pass on each accepted transmit strobe, issues the 16 slots of every lane (one slot per
  cycle), takes the settings at the pass start and carries them with the pass, counts overruns, and applies
  promote commands between passes.
- Window. A history of 22 codes. The current window is codes 0 to 13, and the lagged window, for the update, is
  codes ``L`` to ``L + 13`` with ``L = ERR_LAG`` from 3 to 8.
- Active list, one per lane. Sixteen entries of VALID, NEW, ORDER, three 4-bit delays and an 8-bit word address.
  A lane never holds one address twice.
- Product-term generator, two per lane, one over the current window for the replica and one over the lagged
  window for the update.
- MAC lane with its LMS engine. Multiplies the coefficient's upper 16 bits by the current product and accumulates
  the 16 slots, and adds ``(e * p_lag) >>> MU`` to the coefficient with saturation, steps the age and retires weak
  terms.
- Adder tree and output stage. Sums the three lanes, shifts by OUT_SHIFT, saturates to 14 bits and registers the
  replica.
- Configuration slave. Serves the ``cfg_`` bus, and gives the host the lists and banks only while the port is
  disabled.

Read-modify-write schedule
^^^^^^^^^^^^^^^^^^^^^^^^^^

For the slot whose entry is read in cycle ``t``:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - t
     - entry read, bank read address registered on port A
   * - t+1
     - SRAM read (5.3 ns access at the slow corner), window codes selected
   * - t+2
     - coefficient captured in flops beside the SRAM pins, first product multiply
   * - t+3
     - coefficient selected (0 for a NEW entry), second product multiply
   * - t+4
     - coefficient multiply and error multiply
   * - t+5
     - update shifted by MU, added and saturated, age stepped, lane products added in pairs
   * - t+6
     - weak test and retire decision, slot accumulated
   * - t+7
     - write data and address registered on port B
   * - t+8
     - SRAM write

The same word is read again at ``t + 16``, so eight cycles of margin remain. Port A reads slot ``s + 7`` in the
cycle in which port B writes slot ``s``. These are different words because a lane holds each address once, and
the macro has no collision logic. A NEW entry does not read the bank, so a term that retires in one pass and
returns in the next cannot see its own pending write-back.

Latency
^^^^^^^

The replica strobe leaves the west pins 30 cycles after the transmit strobe entered them, on every port:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - top input register, partition input register
     - 2
   * - 16 slot issues
     - 16
   * - slot pipeline of the last slot to the accumulator
     - 6
   * - output shift and saturation, replica register
     - 2
   * - alignment to a fixed count
     - 2
   * - partition output register, top output register
     - 2
   * - total
     - 30

This leaves 6 cycles of the 36 for bus stations, which must be added equally on all four ports (2 cycles for each
station level, one inbound and one outbound). The floorplan needs none.

The error of symbol ``m`` must reach the partition before the pass of symbol ``m + L`` starts. With the replica
out at 30 cycles, ERR_LAG 3 leaves the neighbor a turnaround of 3 to 18 cycles, and each further step of ERR_LAG
adds 16 cycles. The interface specification gives the limits.

Top
---

- West-edge port registers. Every ``pP_`` input and output is registered next to its pin. The transmit and
  error paths keep equal depth, so the partition sees them in the same relative cycles as the pins.
- AHB-Lite slave on ``fclk``, in the east column under the AHB pins. It decodes the map, answers size, alignment
  and unmapped errors itself, and passes every other transfer to the core by a four-phase handshake with held
  buses.
- Register block on ``clk``, in the strip beside the scorer. It holds the core half of the handshake, the global
  registers, the host's access to the score tables, and one window per partition that forwards to its ``cfg_``
  bus.
- Candidate scorer on ``clk``, with one single-port 256 x 64 score table per port
  (RM_IHPSG13_1P_256x64_c2_bm_bist). It clears the tables after reset, then serves the enabled ports in turn. One
  word, the three terms that share a word address across the banks, is read and written every two cycles, with one
  datapath per lane, so a sweep of 222 words takes 444 cycles (about 28 symbols).

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (func)
     - period (shift)
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - ``clk``
     - 7.5 ns
     - 50 ns
     - 0.22 ns
     - 0.05 ns
   * - ``fabric_clk``
     - ``fclk``
     - 20 ns
     - 50 ns
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous. The only paths between them are the four-phase handshake (request and
acknowledge through two-flop synchronizers, held address, data and read data) and the core reset, which the
slave samples as data through a two-flop synchronizer on ``fclk`` without reset (``nlec_sync_bypass``, which
``scan_mode`` bypasses), so that a fabric reset alone does not hide a running core. Each crossing is bounded by a maximum delay of one period of the capturing clock (7.5 ns into
the core and 20 ns into the fabric in ``func``, 50 ns in ``shift``), with the clock latencies left out, and hold
is not checked between the two clocks.

``rst_n`` is released through a two-flop synchronizer on ``clk`` in the top, and the one synchronized reset goes
to every partition, the scorer, the register block and the port registers, so all four partitions leave reset in
the same cycle. Each partition retimes it in one flop of its own, which ``scan_mode`` bypasses in test.
``frst_n`` is released synchronously to ``fclk`` by the system, as AHB requires of HRESETn, and resets the slave
directly, so an access in the first cycle after its release is served.

Every flop is on a scan chain, and each chain stays in one clock domain. Each partition has four chains of about
810 flops, and the top adds two core chains and one fabric chain of its own flops. Each partition chain passes
through one top register on each side (``nlec_scan_stage``), placed beside the partition's scan pins, so the wire
from the north scan pins is timed between the pins and those registers, within the top's own period, and the
partition's scan ports see only a short wire from a register, as their budgets assume. ``scan_en`` selects shift,
and ``scan_mode`` passes the reset pins to the flops during test. The clock gates (sg13g2_slgcp_1 behind
``nlec_clock_gate``) take ``scan_en`` on their test enable. The ``shift`` mode holds ``scan_mode`` at 1, leaves
``scan_en`` free so that its switching is timed from its input delay, and runs both clocks at 50 ns. ``func`` holds
both at 0.

Timing budgets
--------------

- SRAM read. The access is 5.3 ns at the slow corner, 5.57 ns with the 5% late derate. Of the 7.5 ns period,
  0.22 ns goes to uncertainty, which leaves about 1.7 ns for the capture flop's setup and the wire. No logic
  follows an SRAM output, and the SRAM clocks are planned about 0.5 ns ahead of the logic.
- Partition ports. Every ``tx_``, ``err_``, ``rep_``, ``cfg_``, ``cmd_`` and ``rsp_`` port is registered on both
  sides, so the partition budget gives the top 60% of the period (4.5 ns) and the partition 40% (3.0 ns) on each.
  The longest top run, from the west pins to the east partitions, was planned at about 2.6 mm (about 1.2 ns with
  repeaters) and is about 3.2 mm in the routed top (bus table). Flat timing of run signoff-3 met the 4.5 ns share
  on every partition port.
- Reset and scan ports of the partition. The partition gives the top the same 60% on ``rst_n`` and the scan ports
  in ``func``. The top registers the scan data beside each partition (``nlec_scan_stage``), because the wire from
  the north scan pins does not fit that share: unregistered, flat timing of run release-1 missed it on 22 scan
  ports of ``u_port0``, ``u_port1`` and ``u_port3``, by up to 1.019 ns. With the registers, run signoff-3 used
  at most 1.689 ns of it.
- Scan shift. The top's limits give its pins 20 ns outside the top at the 50 ns shift clock. The partition gives
  its outside 30 ns each way in ``shift``, the same 60% as in ``func``, so that the top's wire from a scan or
  reset pin to a partition fits after the top's 20 ns. A partition budget of 20 ns left that wire nothing.
- West edge. The 3.4 ns input and output delays leave 3.9 ns (7.5 - 3.4 - 0.22) between a pin and its register.
- AHB. 8 ns each way leave 11.4 ns of the 20 ns fabric period after the 0.6 ns uncertainty.
- Flat timing with extracted parasitics across both levels must agree with these budgets.
- Library margin. The flow times with the kit's current standard-cell views, about 2% slower than the revision
  that sign-off reads. A final database extracted with the slow corner's 1.12 capacitance scaling reads about
  0.3 ns worse than the flow's own parasitics did, so both levels repair setup to 0.3 ns above zero after the
  clock tree and at global route (the partition at placement too), in two rounds at global route. Both levels
  then repair once more on their routed wires, extracted with sign-off's scaling (1.12 at slow, 0.88 at fast),
  to 0.05 ns (top) and 0.1 ns (partition) of setup, and route the signal nets again. The aim is setup of at least
  0 on the kit's views and at least +0.150 ns (2% of the period) in sign-off.
- Clock gates. The tree builder balances each gated branch by delay buffers ahead of its gate and can overshoot,
  which clocks the gate's registers late. In the partition the tree stage takes such buffers out, one at a time,
  while each leaves the branch nearer the registers' mean arrival and the gate's own enable keeps 1 ns of setup,
  so that the list entries' gates, whose enables are the partition's longest paths, keep their chains.

Floorplan
---------

Partition:

- The core is the synthesized area at 54% utilization (standard cells and macros over the core), inside a 10 um
  margin, wide enough for two banks side by side along the north edge. The cell area counts every flop as its
  scan twin and adds 10% for the clock tree, repair and hold delay cells. At RTL freeze the outline is
  1,632.48 x 956.34 um.
- Banks B0 and B1 lie along the north edge (R0, pins facing south) and B2 along the south edge at its west corner
  (MX, pins facing north). The lanes sit beside their banks' pins, and the window, the product-term generators,
  the sequencer and the adder tree at the centre.
- Every partition pin lies on the south edge east of B2, in the middle of the edge, on Metal2 and Metal4.
- Signals route on Metal2 to Metal5, and Metal1 carries the rails and the cells' pin access. The grid has Metal1
  rails, Metal5 straps across the banks' Metal4 supply pins, and TopMetal1 straps as the partition's supply pins.

Top:

- The die is a rectangle of about 3:2, long side east-west. From west to east it holds a 40 um margin, two
  partitions with a 40 um channel between them, and an east column of 320 um. At RTL freeze the die is
  3,664.80 x 2,452.68 um.
- ``u_port0`` (north-west) and ``u_port2`` (north-east) are placed R0, ``u_port1`` (south-west) and ``u_port3``
  (south-east) MX, so every partition's pin edge faces a central east-west strip of about 500 um.
- The strip holds the west-edge port registers at its west end and the four score tables in a block of two rows
  of two at its east end, 40 um apart in each row, the block ending 20 um short of the east column. The south row
  is MX and the north row R0, so every table's pins face a channel of 120 um between the rows, which opens west
  into the region of the scorer and the register block. That region runs from the west registers to the tables
  and is as tall as the block, which leaves bands of about 70 um north and south of it for the buses to the east
  partitions.
- Each table's capture flops and their clock gate stand in the channel beside the table's own pins, and the
  scorer takes the captured word on the next cycle. Held in the scorer's region, the east tables' read data ran
  up to 1.6 mm, loaded the tables' outputs over their limit and missed setup. With the flops in a 100 um channel
  global routing overflowed at the pin edges, so the channel is 120 um.
- The strip west of the tables has no macro, so nets between the strip's north and south halves and the west
  partitions' pins cross it on every layer. No signal crosses the tables on TopMetal1, where their supply straps
  leave too little room. The planned single row of four tables filled the strip's width and left only its three
  40 um gaps and TopMetal1 for those nets, and global routing overflowed over it. Tables whose pins faced the
  bands loaded the north band with their buses beside those of ``u_port2`` and the AHB crossing, and it
  overflowed at the block's corner.
- The east column holds the AHB slave at its north end under the AHB pins. A 300 um square keep-out at the
  south-east die corner holds the line driver's trim fuses. No cell, SRAM or signal wire enters it, and only
  TopMetal2 power crosses it, with no via inside it.
- The partitions' abstract blocks every layer only over their core, so the top blocks Metal1 to Metal4 over each
  outline too, but for a 2 um band along its edge, where the partition pins reach 1 um in. Metal5 and TopMetal1
  are blocked over the whole outline.
- The top routes signals on Metal2 to TopMetal1 outside the partition outlines. TopMetal2 carries power only, and
  its lines wider than 5 um keep 5 um apart where they run side by side for over 50 um (TM2.bR).
- Neither the partition's abstract nor the flow's antenna check sees the metal and gates inside a partition or a
  score table, so a top net across a block's edge is protected by a diode of its own: one beside each input pin
  of a partition or a table, just outside the halo, and one beside each gate that a partition output drives,
  placed before global routing and again after the routed repair's edits. Each level's GDS is judged against
  the kit's antenna rule with the metal inside the blocks counted (``make check-antenna-top``,
  ``make check-antenna-port``).
- Where the rows beside a gate are full, as along a score table's pin edge, legalization puts the repair's diodes
  21 to 28 um from the gate (run antenna-top-2), and the router may join them to its wire only across a higher
  metal, so more diodes change nothing. A gate that check_antennas still finds over a limit after the routed
  repair's diode rounds takes the smallest larger cell of its kind whose gate area brings its ratio 10% under the
  limit, and only the nets on that cell are routed again (the top's stage ``6_5_fix``).
- The kit's layout extraction grows each via cut by 110 nm on every side to join a via array's cuts into one
  contact, so it also joins two nets' cuts at the minimum cut spacing of 220 nm, and sign-off's LVS then reads a
  short where the layout keeps every rule: in antenna-top-2 the router put the vias on two inputs of one
  ``sg13g2_nor3_1`` 220 nm apart. The same stage lists every such pair on the routed top (the power grid's arrays
  included) and gives the cell that holds both pins the next larger cell of its kind, whose pins stand apart.

Spare cells
-----------

From release 1.3 both levels carry spare cells in the base layers, so that a later change can be made in the
metal layers alone. We expect three kinds of change: a status or control bit (a sticky flag with its set and clear
terms), a readback mux leg for a new field, and hold or slew repair on a path that a change has lengthened. A
status bit needs a flop and three to four two-input gates, a readback leg an AND-OR or a mux ahead of the readback
register, and repair a buffer or a delay cell. A long new net may need an antenna diode, and no cell can be added
once the base layers are fixed. Each group therefore holds:

.. list-table::
   :header-rows: 1
   :widths: 30 8 40

   * - cell
     - count
     - use
   * - sg13g2_sdfrbpq_1
     - 1
     - a status or control bit, the design's own scan flop with reset
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - set, clear and enable terms
   * - sg13g2_inv_1
     - 2
     - polarity
   * - sg13g2_mux2_1
     - 1
     - a readback or hold mux
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - a sticky flag's next state, a readback leg
   * - sg13g2_xor2_1
     - 1
     - an edge or parity term
   * - sg13g2_buf_2
     - 1
     - a long net or a slew repair
   * - sg13g2_dlygate4sd3_1
     - 1
     - hold repair, the cell that the flow's hold repair uses
   * - sg13g2_antennanp
     - 2
     - antenna repair of a new net
   * - sg13g2_tielo, sg13g2_tiehi
     - 3 and 1
     - the inputs' ties, at most 8 loads each

A group takes 219.5 um2 in 19 cells. The groups stand in a staggered lattice whose rows and columns reach the core's
edges, so that every point of the core lies within one pitch (Manhattan) of a lattice point. A point on a macro or
its halo is dropped, and so is a point within three quarters of a pitch of an earlier one. Then every flop still
farther than a reach from every group gets a group, placed on the flop that brings the most of them within reach.
The partition's pitch is 140 um and its reach 135 um against its 150 um limit, the top's 220 um and 270 um against
300 um, which leaves room for legalization. The partition also has a group beside ``cfg_rdata[2]_reg`` and one
beside the STATUS flag (``u_cfg.overrun_flag_reg``), where the first change lands. At the top the groups keep 60 um
from every macro, out of the bus bands and the tables' channel, where a group took the last Metal4 track in a trial.
The flow inserts the groups after global placement and legalizes them with the design. From then on they are fixed,
and the gates and ties are dont_touch. The flops cannot be dont_touch, because the tree builder and hold repair
stop on a dont_touch sink or load, so each goes into its chain just ahead of its nearest flop and drives only a
short scan hop, which no repair resizes. The floorplan checks hold every spare to its kind and size.

A group's inputs are tied through the kit's tie cells and its outputs are left open. The spare flop is clocked
from the ungated core clock and its scan enable is ``scan_en``, so it is a sink of the tree and is stitched into
a chain like every other flop, with D tied low and its reset tied high. At the top a spare flop whose nearest flop
is on the fabric clock takes the ungated fabric clock and joins the fabric chain instead, because the core clock
has no sink among the AHB slave's flops and a change there needs a fabric-clock flop. A change that uses it then touches no
clock or scan net, and full scan holds after the change.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 16 16

   * - level (placed, run spares-1)
     - groups
     - spare area (um2)
     - share of cells
     - worst flop distance (um)
   * - partition
     - 45
     - 9,879
     - 1.90%
     - 138.4
   * - top
     - 32
     - 7,025
     - 2.13%
     - 271.3

ECO 1 mapping
^^^^^^^^^^^^^

ECO 1 (STATUS bit 2, SATURATED) was mapped as a metal-only change of the spare cells of the partition built at
db68cd7, whose RTL did not hold the bit. The RTL now holds it, so the layout carries it from synthesis, and the
ECO's patches and tools (``eco/``, ``flow/eco.mk``) are kept outside the build, to be run at commit 61436a3. The
mapping shows how a group serves a status bit and a read-back term. On the kit's views of that partition,
``cfg_rdata[2]_reg`` had +0.207 ns of setup, the replica registers that the clip comes from +0.952 ns, and the
STATUS flag +2.363 ns, so the new terms fit in time if the read-back term keeps off the late select.

- The flag takes the group beside the STATUS flag: its flop, D from the next state, reset from the nearest leaf of
  the core reset. The set term is ``load & enable & !in_range`` (a NAND2 and a NOR2), the clear term is the STATUS
  write request with bit 2 of the write data (a NAND2 and a NOR2), and the next state is ``set | (flag & !clear)``
  (an inverter, an A21OI and an inverter), so a clip at the edge of a clearing write wins. Seven gates in all.
- The read-back takes the group beside ``cfg_rdata[2]_reg``. That register takes ``!((A1 | A2) & B1)`` of an O21AI
  through a BUF8, with the late select on B1. The BUF8's input moves to ``!((A1 | A2) & !term & B1)``, built as a
  NAND2 of B1 and an A21OI (used as a NOR2 with one input high) of ``NOR2(A1, A2)`` and the term, where the term is
  the STATUS read request with the flag (a NAND2 and a NOR2). B1 then passes one NAND2 in place of the O21AI, and
  the BUF8's output keeps its wires. Five gates, and an inverter for a leg whose net lies on Metal5 as an
  inverter's output, to tap that inverter's input instead.
- The taps are found by ``eco/match.py`` against the patched synthesis (``in_range``, the STATUS index, the read
  and write requests, bit 2 of the write data). Where every copy of a tap carries Metal5 wires, it is joined as a
  tapped net that keeps its wires (design review R28).

Power
-----

The static IR drop limit of 3% per rail is shared between the levels, because their drops add. The partition
takes 2.0% and the top 1.0%.

Sizing
------

``LANES`` in ``nlec_pkg`` is 3. The first synthesis of the whole partition at full size gave 39,601 cells
without buffers at four lanes and 29,727 at three, and the 24 multipliers of four lanes take about 14,000 cells
alone. The plan keeps the value that comes nearest the planned 19,000 cells, so the design has three lanes, a
14-symbol window, 48 active terms, three banks per partition and 16 SRAMs in all. These are runs synth-l4 and
synth-l3, recorded under "First synthesis and the number of lanes".
