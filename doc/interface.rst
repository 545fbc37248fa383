POMBAL-NLEC interface specification
===================================

The echo canceller has one core clock domain (``clk``, 133.33 MHz) that holds the four port partitions, the
west-edge port registers, the register block and the candidate scorer, and one fabric clock domain (``fclk``,
50 MHz) that holds the AHB-Lite slave. All numbers are two's complement unless a field is called unsigned.

Symbols and terms
-----------------

A symbol lasts 16 core cycles. For symbol ``n`` the port receives one transmit code ``x(n)`` (8 bits) and returns
one replica ``y(n)`` (14 bits). The window of symbol ``n`` is ``W_n[d] = x(n-d)`` for delays ``d`` from 0 to 13.
The design has three MAC lanes (``LANES`` = 3 in ``nlec_pkg``), so the window is 14 symbols long and 48 terms are
active at a time. Codes received before the first symbol after a core reset count as 0.

The term pool has 665 terms, numbered ``t`` from 0 to 664:

- ``t`` from 0 to 104 are the second-order pairs ``(i, j)`` with ``0 <= i <= j <= 13``, in lexicographic order
  (``t = 0`` is (0, 0), ``t = 1`` is (0, 1), ``t = 14`` is (1, 1), ``t = 104`` is (13, 13)).
- ``t`` from 105 to 664 are the third-order triples ``(i, j, k)`` with ``0 <= i <= j <= k <= 13``, in
  lexicographic order (``t = 105`` is (0, 0, 0), ``t = 664`` is (13, 13, 13)).

Term ``t`` lives in bank (lane) ``t mod 3`` at word address ``t div 3`` (words 0 to 221). Word 221 of lane 2 holds
no term.

The product of a term over a window ``W`` is a 16-bit value:

- Second order: ``p = W[i] * W[j]``, exact, from -16,256 to 16,384.
- Third order: ``p = (W[i] * W[j] * W[k]) >>> 8``, the 24-bit product shifted right arithmetically, so that
  ``-1 >>> 8 = -1``.

A delay field is 4 bits wide. A delay of 14 or 15, which no term of the pool has, selects a code of 0.

Replica
-------

The replica of symbol ``n`` is formed from the active list and the coefficients as they stand when its pass
starts::

    acc  = sum over valid entries e of all lanes of  c_hi(e) * p_e(W_n)        (38 bits, exact)
    y(n) = saturate_14(acc >>> OUT_SHIFT)                                   (-8,192 to 8,191)

``c_hi`` is bits 23:8 of the entry's 24-bit coefficient (word bits 31:16), and 0 for an entry whose ``NEW`` bit is
set. A port that is disabled when the pass starts returns ``y(n) = 0``.

Adaptation
----------

The error strobe carries ``e(m) = r(m) - y(m)``, the residual echo of symbol ``m`` after the neighbor subtracted
the replica. The pass of symbol ``n`` uses the error that arrived after the previous accepted transmit strobe and
no later than its own (an error strobe in the same cycle as the transmit strobe at the west pins belongs to that
pass). With several error strobes in that interval, the last one counts. A pass with such a fresh error, on an
enabled port with ``ADAPT`` set, updates every valid entry. With ``L = ERR_LAG`` taken at the pass start and ``e``
the fresh error::

    delta = (e * p_e(W_{n-L})) >>> MU                                       (28-bit product)
    c'    = saturate_24(c + delta)                  (c = 0 and age = 0 for an entry with NEW set)
    weak  = |c'_hi| < RETIRE_LEVEL                  (c'_hi = c'[23:8], |-32,768| = 32,768)
    step  = 1 when (UPDATE_COUNT mod 2**AGE_SHIFT) = 0, else 0
    age'  = weak ? min(255, age + step) : 0

The word is written back as ``{c'[23:0], age'[7:0]}`` and the entry's ``NEW`` bit is cleared. When ``weak`` holds,
``RETIRE_AGE`` is not 0 and ``age' >= RETIRE_AGE``, the entry is retired. Its ``VALID`` bit is cleared, the other
fields stay as they were, and its slot is free from the cycle after its pass issues its last slot, or from the
cycle after the retirement if that is later. ``UPDATE_COUNT`` is an 8-bit count of the passes that ran an update
since core reset, taken at the pass start and incremented after the pass. A pass with a fresh error on an enabled
port with ``ADAPT`` set counts as one that ran an update, whether or not it has a valid entry. A pass without a
fresh error changes no word, no age and no entry.

The codes of symbols before the first transmit strobe count as 0 in the lagged window too.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 133.33 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous assertion
   * - ``pP_tx_code``, ``pP_tx_valid``
     - in
     - 8, 1
     - west
     - transmit code of port P (0 to 3) and its strobe
   * - ``pP_err_data``, ``pP_err_valid``
     - in
     - 12, 1
     - west
     - error of port P and its strobe
   * - ``pP_rep_data``, ``pP_rep_valid``
     - out
     - 14, 1
     - west
     - replica of port P and its strobe
   * - ``fclk``, ``frst_n``
     - in
     - 1, 1
     - north
     - fabric clock, 50 MHz, and fabric reset, active low
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata``
     - in
     - 1, 16, 2, 1, 3, 1, 32
     - north
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - north
     - scan shift enable, test mode (0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - north
     - scan chains: bits 4P+c are chain c of partition P, with one top register before and one after it, 16 and 17
       the top's core chains, 18 its fabric chain

Every strobe is high for one cycle. Each ``pP_`` input is sampled on the rising edge of ``clk`` and each ``pP_``
output changes after it. A transmit strobe must be at least 16 cycles after the previous accepted one, or it is an
overrun. An overrun is dropped, the port's ``OVERRUN`` status bit is set, the window does not shift and no replica
strobe follows. Error strobes may arrive in any cycle.

Latency
^^^^^^^

The replica strobe of a symbol leaves the west pins exactly ``LATENCY`` core cycles after its transmit strobe
entered them, on every port, enabled or disabled. ``LATENCY`` is 30 with no bus stations (the parameter
``STATIONS`` of the top, 0 in this design). Each station level adds 2 cycles (one inbound, one outbound) on every
port alike. The requirement is 36 cycles or fewer.

Error turnaround
^^^^^^^^^^^^^^^^

The turnaround is the number of cycles from the replica strobe of symbol ``m`` to the error strobe of symbol ``m``,
both at the west pins. With transmit strobes every 16 cycles, the error of symbol ``m`` is used by the pass of
symbol ``m + L`` when it arrives in the interval that ends with that symbol's transmit strobe, so the turnaround
must lie in these limits:

.. list-table::
   :header-rows: 1

   * - ERR_LAG
     - smallest turnaround (cycles)
     - largest turnaround (cycles)
   * - 3
     - 3
     - 18
   * - 4
     - 19
     - 34
   * - 5
     - 35
     - 50
   * - 6
     - 51
     - 66
   * - 7
     - 67
     - 82
   * - 8
     - 83
     - 98

The limits are ``16 (L - 1) - LATENCY + 1`` and ``16 L - LATENCY``. ERR_LAG values below 3 would need a negative
turnaround and are refused.

AHB-Lite slave
--------------

The slave serves 32-bit word transfers on ``fclk``. A transfer starts when ``hsel``, ``htrans[1]`` and ``hready``
are high at a rising edge. Responses:

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - IDLE or BUSY transfer, or ``hsel`` low
     - OKAY with no wait state
   * - ``hsize`` not 2, ``haddr[1:0]`` not 0, or an unmapped address
     - two-cycle ERROR, no access is made
   * - core-side access refused (a partition's ``cfg_err``, a bad ``ERR_LAG`` value, a score table that is busy)
     - two-cycle ERROR, nothing is changed
   * - core domain in reset when the transfer starts
     - two-cycle ERROR, no crossing is started. A transfer that starts at the first or second rising edge of
       ``fclk`` after ``rst_n`` falls gets it after wait states (see Resets).
   * - core reset asserted while the transfer waits
     - ERROR from the third rising edge of ``fclk`` after the fall, unless the core's answer arrives first. A write
       may or may not have been performed.
   * - any other transfer
     - ``hreadyout`` low until the core answers, then OKAY with ``hrdata`` valid for a read

A two-cycle ERROR drives ``hresp`` high with ``hreadyout`` low in the first cycle and ``hresp`` and ``hreadyout``
high in the second. ``hwdata`` is taken in the first cycle of the data phase. ``hreadyout`` is high while
``frst_n`` is low. A core access waits for no transmit strobe, so every transfer completes within 80 ``fclk``
cycles.

Each core-side transfer crosses by a four-phase request and acknowledge through two-flop synchronizers. The
fabric side holds the address, the write flag and the write data in registers without reset, loads them only while
its request and its synchronized acknowledge are both low, and then raises the request. The core side loads its
read data and error flag into registers without reset before it raises the acknowledge and holds them until the
request falls. The core side acts on a request only after it has seen the request low since its own reset ended.
Neither reset clears a held bus, so a reset of one domain never changes the data that the other domain is taking.

Address map
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - ``haddr``
     - region
   * - 0x0000 to 0x001F
     - global registers (below)
   * - 0x4000 to 0x5FFF
     - score tables: table ``haddr[12:11]``, word ``haddr[10:3]``, half ``haddr[2]``
   * - 0x8000 to 0xFFFF
     - partition windows: port ``haddr[14:13]``, ``cfg_addr = {1'b0, haddr[12:2]}``
   * - anything else
     - unmapped (ERROR)

Global registers
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ``ID``
     - RO
     - 0x4E4C4543
     - 0x4E4C4543
   * - 0x04
     - ``ERR_LAG``
     - RW
     - [3:0] L, 3 to 8. A write of any other value in [3:0] is answered with ERROR and leaves the register
       unchanged.
     - 4
   * - 0x08
     - ``SCORE_CTRL``
     - RW
     - [0] RUN, [7:4] PORT_MASK, [11:8] LEAK, [15:12] SCORE_SHIFT
     - RUN 0, PORT_MASK 0xF, LEAK 4, SCORE_SHIFT 8
   * - 0x0C
     - ``PROMOTE_LEVEL``
     - RW
     - [14:0] level, unsigned
     - 2,048
   * - 0x10
     - ``SCORE_STATUS``
     - RO
     - [0] CLEARED, [1] STOPPED, [5:4] PORT, [31:16] PROMOTIONS
     - STOPPED 1, the rest 0

Bits that a field does not name read 0 and ignore writes. A write to ``ID`` or ``SCORE_STATUS`` is ignored. The
words 0x14 to 0x1C are reserved. They read 0 and ignore writes, with OKAY.

``ERR_LAG`` drives every partition's ``cfg_lag`` and the scorer, which takes it one cycle later and applies it at
once. Write ``ERR_LAG`` only while ``STOPPED`` is 1, because a write during a fill or sweep leaves that sweep's
scores undefined. ``CLEARED`` is set when the clear after core reset has finished. ``STOPPED`` is high while
``RUN`` is 0 and no sweep or command is in progress. ``PORT`` is the port whose turn began last, a turn in progress
or dropped included. ``PROMOTIONS`` counts accepted promotions and wraps.

Score tables
^^^^^^^^^^^^

Each port has a 256 x 64 score table. Word ``w`` holds the scores of terms ``3w`` to ``3w+2``: bits 15:0 for lane
0, bits 31:16 for lane 1 and bits 47:32 for lane 2, each a 16-bit saturating score. Bits 63:48 belong to no term.
The clear and the scorer write them 0, and a host write of half 1 sets them. Half 0 of a word is bits 31:0, half 1
bits 63:32. A score-table access is accepted only while ``CLEARED`` and ``STOPPED`` are both 1, and is answered
with ERROR otherwise. Words 222 to 255 are not used by the scorer and read what was last written.

Candidate scorer
----------------

After core reset the scorer writes 0 to every word of all four tables (256 cycles, side by side), sets
``CLEARED``, and only then starts its first fill. While ``RUN`` is 1 it serves the ports in ``PORT_MASK`` in turn
(0, 1, 2, 3, 0, ...), from the port after the one whose turn began last, also when ``RUN`` rises again, and from
port 0 after core reset. For the port ``p`` that it serves:

1. It fills its own lagged window from port ``p``'s west-edge transmit registers, which takes ``L + 14``
   accepted transmit strobes of that port. At each strobe it also takes port ``p``'s last error, so that the pair
   (error, window) matches the one that the partition uses. When no error strobe came in that interval, the
   scorer keeps the last error that it took, while the partition updates nothing.
2. It sweeps words 0 to 221, one word every two cycles (444 cycles, about 28 symbols). For each term ``t`` of the
   word::

       inc = saturate_16((e * p_t(W_{n-L})) >>> SCORE_SHIFT)
       s'  = saturate_16(s - (s >>> LEAK) + inc)

   with ``e`` and the lagged window as they stand at the visit. The lagged window keeps shifting during the sweep.
   The slot of lane 2 in word 221, which holds no term, is never scored or promoted, and the sweep leaves it
   unchanged. Bits 63:48 of every swept word are written 0.
3. At the end of the sweep it samples ``rsp_free`` of port ``p`` and sends one promote command for the term with
   the largest ``|s'|`` above ``PROMOTE_LEVEL`` whose lane has a free slot (``|-32,768|`` counts as 32,767). The
   lowest term index wins a tie. It waits for the response, then clears that term's score, whatever the response.
   When no term qualifies, it sends nothing.

A port that sends no transmit strobe for 1,024 cycles (64 symbols) while it is being filled is dropped for that
turn, and the scorer moves to the next port. When ``RUN`` falls, the scorer finishes the current sweep and its
command and then stops. A sweep uses ``LEAK`` and ``SCORE_SHIFT`` as they stand at each word's visit and
``PROMOTE_LEVEL`` as it stands at the sweep's end, and ``PORT_MASK`` is read when a turn starts. The partition is
the only owner of the active set, so the scorer never reads the lists.

Partition ports
---------------

Every input is registered at the partition boundary and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, and core reset, released by the top in the same cycle to all four partitions
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan (``scan_mode`` passes ``rst_n`` straight to the flops in test)
   * - ``tx_code``, ``tx_valid``
     - in
     - 8, 1
     - transmit code and strobe
   * - ``err_data``, ``err_valid``
     - in
     - 12, 1
     - error and strobe
   * - ``rep_data``, ``rep_valid``
     - out
     - 14, 1
     - replica and strobe
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - configuration request (a one-cycle pulse) with its write flag, word address and data
   * - ``cfg_lag``
     - in
     - 4
     - ERR_LAG in plain binary (3 to 8)
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - configuration answer (a one-cycle pulse), its error flag and read data
   * - ``cmd_valid``, ``cmd_lane``, ``cmd_addr``, ``cmd_delays``, ``cmd_order``
     - in
     - 1, 2, 8, 12, 1
     - promote command: lane (0 to 2), word address, delays ``{i, j, k}`` (4 bits each, ``k`` = 0 for second
       order), order (0 second, 1 third)
   * - ``rsp_valid``, ``rsp_code``
     - out
     - 1, 2
     - command response (a one-cycle pulse): 0 accepted, 1 duplicate, 2 full, 3 disabled
   * - ``rsp_free``
     - out
     - 3
     - bit ``l`` high while lane ``l`` has a free slot and the port is enabled (a registered level)

``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are held from the request until the answer, and one request is
outstanding at a time. ``cfg_rdata`` and ``cfg_err`` are valid in the ``cfg_ack`` cycle. Every request is
answered within 40 cycles. One command is outstanding at a time, and every command is answered within 32 cycles,
with or without transmit strobes. The partition's replica strobe follows its transmit strobe input by
``LATENCY - 2`` cycles.

Partition registers
^^^^^^^^^^^^^^^^^^^

``cfg_addr`` is a word address. Through the AHB window, partition word ``a`` is at byte address
``0x8000 + 0x2000 P + 4 a``.

.. list-table::
   :header-rows: 1

   * - cfg_addr
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ENABLE, [1] ADAPT
     - ENABLE 0, ADAPT 1
   * - 0x001
     - ``MU``
     - RW
     - [4:0] step shift
     - 10
   * - 0x002
     - ``OUT_SHIFT``
     - RW
     - [4:0] output shift
     - 10
   * - 0x003
     - ``RETIRE_LEVEL``
     - RW
     - [15:0] unsigned
     - 4
   * - 0x004
     - ``RETIRE_AGE``
     - RW
     - [7:0] unsigned, 0 turns retirement off
     - 64
   * - 0x005
     - ``AGE_SHIFT``
     - RW
     - [2:0]
     - 4
   * - 0x006
     - ``STATUS``
     - RW1C / RO
     - [0] OVERRUN (sticky, a write of 1 clears it), [1] BUSY, [2] SATURATED (sticky, a write of 1 clears it),
       [10:4] ACTIVE (valid entries, 0 to 48), [18:16] FREE (lanes with a free slot, whether the port is enabled
       or not). ACTIVE drops when an entry retires. Its slot counts in FREE from the cycle after its pass issues
       its last slot, or after the retirement if that is later.
     - FREE 0x7, the rest 0
   * - 0x007
     - ``PASS_COUNT``
     - RO
     - [15:0] passes started since core reset, wrapping
     - 0
   * - 0x040 to 0x06F
     - ``LIST``
     - RW, disabled only
     - entry ``cfg_addr[3:0]`` of lane ``cfg_addr[5:4]``: [31] VALID, [30] NEW (read only), [28] ORDER,
       [27:24] I, [23:20] J, [19:16] K, [7:0] ADDR
     - 0
   * - 0x400 to 0x6FF
     - ``BANK``
     - RW, disabled only
     - word ``cfg_addr[7:0]`` of bank ``cfg_addr[9:8]``, all 32 bits
     - not reset

Any other address is answered with ``cfg_err``, and a read returns 0. Bits that a field does not name read 0.
Writes to ``PASS_COUNT`` and to the read-only ``STATUS`` fields are ignored. ``BUSY`` is high while a pass is
being issued or its updates are still in the pipeline. A disabled pass does not set ``BUSY``.

In release 1.2 and earlier, bit 2 of ``STATUS`` reads 0 and ignores writes.
A replica is clipped when ``acc >>> OUT_SHIFT`` lies outside the range of ``saturate_14``, which then changes its
value. The flag records that a clipped replica left the port. Each pass is judged with the ``ENABLE`` and
``OUT_SHIFT`` that it took at its start. A pass that started enabled sets the flag when its replica is clipped, even
if ``ENABLE`` is cleared before that replica leaves. A pass that started disabled returns zero and never sets it.

The flag is set at the rising edge of ``clk`` that loads the clipped replica into the output stage's replica
register. That edge comes 25 cycles after the pass's transmit strobe at the partition input and 3 cycles before
``rep_valid`` rises for the replica. A ``STATUS`` write with bit 2 set clears the flag at the edge that raises its
``cfg_ack``. When a clipped replica is loaded at that same edge, the flag stays set. A ``STATUS`` read returns the
flag as it stood before the edge that raises its ``cfg_ack``. Core reset clears the flag.

``LIST`` and ``BANK`` accesses are answered with ``cfg_err`` while ``ENABLE`` is 1. Once ``ENABLE`` is 0, such an
access waits until the last enabled pass has left the pipeline (``BUSY`` low) and is then performed. A ``LIST``
write stores every field as written and sets NEW to the VALID bit written, so a write with VALID clear frees the
entry. A ``LIST`` write with VALID set is answered with ``cfg_err``, changing nothing, when another valid entry of
the same lane has the same ADDR.

Settings and the pass
^^^^^^^^^^^^^^^^^^^^^

A pass starts on each accepted transmit strobe and takes, at its start, ``ENABLE``, ``ADAPT``, ``MU``,
``OUT_SHIFT``, ``RETIRE_LEVEL``, ``RETIRE_AGE``, ``AGE_SHIFT`` and ``cfg_lag``. It carries them to its write-backs
and its replica, so a register write never changes a pass that has started. A register write is answered at once
and counts from the next pass start. A disabled port keeps shifting its window and returns a zero replica at the
same latency. It does not read or write the banks.

Commands
^^^^^^^^

A command is applied between passes. It is applied at once when no pass is issuing slots, and otherwise in the
cycle in which the pass issues its last slot, so that the next pass includes the new entry. The outcome is taken
in this order:

1. ``ENABLE`` is 0: response 3 (disabled).
2. The lane already holds a valid entry with the same address: response 1 (duplicate). A command for lane 3,
   which does not exist, gets response 2 (full).
3. The lane has no free entry: response 2 (full).
4. Otherwise the lowest free entry of the lane is written with VALID, NEW, the order, the delays and the address:
   response 0 (accepted).

A command and a write to ``CTRL`` applied in the same cycle see ``ENABLE`` as it was before the write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a register write during a pass
     - answered at once, and the pass in flight keeps the values it took at its start
   * - ENABLE cleared during a pass
     - the pass completes with its updates and its replica, and the next pass is disabled
   * - ENABLE cleared during a pass whose replica is clipped
     - the pass sets SATURATED when its replica is loaded, because it keeps the ENABLE that it took at its start
   * - a clipped replica and a STATUS write that clears SATURATED, at the same edge
     - the clip wins and SATURATED stays set
   * - a command during slot issue
     - applied in the last slot's cycle, so the next pass includes it
   * - a command against a retirement in the same pass
     - the retiring entry still holds its slot and address for a command applied during its pass, so it counts
       as a duplicate or occupied slot. Once its slot is free, the next command may take it.
   * - a command and an AHB list write
     - cannot meet, because list writes are accepted only while disabled, and commands are then refused
   * - a term retired in one pass and promoted into the next
     - the new entry does not read the bank, so its pending write-back is harmless
   * - a transmit strobe less than 16 cycles after the last accepted one
     - dropped, OVERRUN set, no replica
   * - an error strobe in the cycle of a transmit strobe
     - used by that transmit strobe's pass
   * - two error strobes between two transmit strobes
     - the last one is used
   * - a score-table access during a sweep or the clear
     - refused with ERROR (accepted only while CLEARED and STOPPED)
   * - a sweep against the clear after reset
     - the first sweep starts after the clear has finished
   * - an AHB access against the core reset
     - ERROR, see the slave's response table
   * - an AHB access against the fabric reset
     - the master is reset with the slave, and a crossing in progress completes on the core side and is not
       answered

Resets
------

Both resets assert asynchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - release
     - effect
   * - ``rst_n`` alone
     - 80 ns (4 ``fclk`` cycles)
     - asynchronous, and the top releases it to the partitions, scorer and register block through its own
       two-flop synchronizer, in the same ``clk`` cycle everywhere
     - the core domain returns to its reset values (lists empty, windows zero, registers as listed, score tables
       cleared again after release). The slave sees the fall and the rise at the second rising edge of ``fclk``
       after each, answers every core access in between with ERROR, and ends a waiting transfer with ERROR.
   * - ``frst_n`` alone
     - 40 ns (2 ``fclk`` cycles)
     - synchronous to the rising edge of ``fclk``, as AHB requires of HRESETn
     - the AHB slave returns to idle with ``hreadyout`` high. The core domain keeps running, and an access it has
       started completes without being answered.

An access in the first ``fclk`` cycle after ``frst_n`` rises is served normally. A transfer that starts at the
first or second rising edge of ``fclk`` after ``rst_n`` rises is answered with ERROR, and one that starts at the
third or later is served. The slave samples ``rst_n`` through a two-flop synchronizer, so a rise too close to an
edge to meet its setup time can count one edge later. A transfer that waits when ``rst_n`` falls gets the first
cycle of its ERROR at the third rising edge of ``fclk`` after the fall, unless the core's answer reaches the slave
first, in which case it completes with that answer.
A bank word is not reset, and the first update of a new entry writes it. A bank word whose write-back is in
flight when ``rst_n`` falls is undefined afterwards.
