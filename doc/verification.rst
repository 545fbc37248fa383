Verification
============

The top-level testbench ``nlec_tb`` drives ``nlec_top`` at its pins only, as the interface specification
describes them, and judges every output against that specification. It holds one instance of the design
(``dut``), overrides no parameter and does not look inside it. The package ``nlec_tb_pkg`` holds the bench's own
reference for the partition: the term pool, the products, the replica, the delayed LMS update with ages and
retirement, and the settings that a pass takes at its start. The directed cases of the reference model (the
vector files in ``tests/cases``) are run as they are, and the bench runs its own model beside them. In every vector
case the two agree on every replica, list entry and bank word.

Each run is one Verilator build (``--binary --timing``) started from the project's root with one plusargs entry.
A run passes when its last line is ``BENCH PASS``. Every mismatch prints a ``BENCH ERROR`` line with the time and
the core cycle, and the run ends with ``BENCH FAIL``.

Testbench
---------

Stimulus and timing:

- ``clk`` runs at ``+period_ns`` (7.5 ns) and ``fclk`` at 20 ns, from odd start offsets that change with
  ``+seed``.
- Inputs are driven 1 ns after the rising edge of their clock, and outputs are sampled 1 ns before the next one.
  A strobe is counted in the cycle in which it is high at the pins, so a latency of 30 means that the replica
  strobe is high 30 cycles after the transmit strobe was.
- Both resets are asserted 0.2 ns into the run, before the first clock edge, so every flop with a reset starts
  cleared while memories and registers without reset keep their initial values. ``rst_n`` is released
  asynchronously and ``frst_n`` 0.5 ns after a rising edge of ``fclk``. A reset pulse lasts the minimum length of
  the specification (80 ns and 40 ns) unless a run says otherwise.
- Transmit strobes come every 16 cycles. Codes are random 8-bit values, ±127 (binary), small values or fixed
  values, depending on the run. Errors come from the vector files, at random, as a constant, or from a closed loop
  in which the bench computes ``e(n) = r(n) - y(n)`` from its own echo ``r(n)`` and the replica that the design
  returned.
- One AHB master process serves every transfer. It supports back-to-back transfers, IDLE, BUSY, SEQ and
  unselected transfers, bad sizes, and an address phase held by another slave's wait states (``hready`` low while
  ``hreadyout`` is high).

The register model predicts the response and the read data of every transfer that a run does not mark as
unchecked. It knows the global registers, the score tables while they are accessible, and through the partition
model every partition register, LIST entry and BANK word. Fields that cannot be predicted at that moment are
masked: BUSY while a pass may be in the pipeline, ACTIVE and FREE for 64 cycles after a retirement, and lists and
banks while the scorer may have written them. A write that can change a pass (a partition setting, CTRL or
ERR_LAG) must not be in flight when a transmit strobe of the port arrives, unless the run placed it under a pass
on purpose. The bench reports such a strobe as its own fault, because the specification leaves that pass's
settings open.

Checks in every run
-------------------

- Every replica strobe arrives exactly 30 cycles after its transmit strobe, on every port, enabled or not, and
  carries the expected value. No replica strobe comes without a transmit strobe, none follows a dropped strobe,
  and none is high while ``rst_n`` is low.
- Every AHB transfer completes within 80 ``fclk`` cycles. An ERROR is exactly two cycles (``hresp`` high with
  ``hreadyout`` low, then both high), and an ERROR for a bad size, a bad alignment or an unmapped address comes
  without wait states. An ERROR for a core in reset comes from the third rising edge of ``fclk`` after ``rst_n``
  falls, and without wait states for a transfer that starts at that edge or later. IDLE, BUSY and unselected
  transfers are answered OKAY without waiting.
- With no transfer in its data phase, the slave drives ``hreadyout`` high and ``hresp`` low, and it does so while
  another slave holds ``hready`` low. ``hreadyout`` is high whenever ``frst_n`` is low.
- ``scan_in`` carries random data, so any path from it into the function shows as a mismatch.
- A watchdog ends the run after 2 ms of simulated time.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - plusargs
     - what the run checks
   * - ``+test=workload +turn=26``
     - The sustained workload case on all four ports, 1,500 symbols each. Every replica is compared with the
       vector file, and the lists, ACTIVE, PASS_COUNT and the bank words of the valid entries are read back at the
       end. It prints ``FIGURE replica_interval_cycles``, ``FIGURE latency_cycles`` and
       ``FIGURE latency_spread_cycles`` and fails unless the interval is 16, the latency at most 36 and the spread 0.
   * - ``+test=lag3 +turn=18``
     - Vector case at ERR_LAG 3 with the largest turnaround (the error arrives in the cycle of the transmit strobe
       that uses it), with both saturations of the replica and of the coefficient.
   * - ``+test=lag8 +turn=90``
     - Vector case at ERR_LAG 8, so the value 8 must reach the partitions and the scorer intact.
   * - ``+test=newword +turn=34``
     - Vector case with full-scale stale words under new entries, an entry freed and its address taken again, weak
       terms that retire, and a port without ADAPT whose entries stay NEW.
   * - ``+test=retire +turn=22``
     - Vector case on retirement: a term that stays weak for about 225 updates survives at the reset settings,
       and a weak term retires when its age steps every 2 updates.
   * - ``+test=ahb``
     - Every global register and every partition register of all four ports: reset values, all ones and a pattern,
       read-only and unnamed bits, W1C of OVERRUN, ignored writes to ID, SCORE_STATUS and PASS_COUNT, and the
       reserved global words. ERR_LAG writes of 0 to 2 and 9 to 15 are refused and leave the value. LIST fields,
       the duplicate-address rule in every lane of every port (refused, own address rewritten, other lane, invalid
       entry, address freed), BANK words, LIST and BANK refused while enabled. Score tables: refused during the
       clear after a core reset and while RUN is set, every table and both halves read back, words 222 to 255 kept
       while the scorer runs. Every bad size, every bad alignment, seven unmapped addresses, IDLE, BUSY, SEQ and
       unselected transfers, a back-to-back stream of twenty transfers with an ERROR inside it, and address phases
       held by another slave's wait states.
   * - ``+test=core_reset``
     - ``rst_n`` alone at 80 ns in mid-traffic and during a stream of reads, with every register, list, bank and
       score word away from its reset value beforehand. After it: registers at their reset values, lists empty,
       bank words kept, score tables cleared, CLEARED low and then set, replicas zero and on time before and after
       the ports are enabled again. Then ``rst_n`` asserted in each core cycle of a BANK write crossing and of a
       BANK read crossing: the transfer ends with ERROR or completes with the right data, never hangs,
       and a later read finds the old or the new word. Then an access in the first ``fclk`` cycle after release at
       eight release phases: ERROR only for transfers taken at the first or second edge after release, OKAY with
       the right data after that. Last, the same release in test mode (``scan_mode`` high), where the synchronizers
       are bypassed: the first access must already be served, and a transmit strobe in the second cycle after the
       release must start a pass.
   * - ``+test=fabric_reset``
     - Ports running with adaptation and checked replicas. ``frst_n`` alone at 40 ns, asserted in each quarter of
       an ``fclk`` cycle across a write crossing and a read crossing. The aborted transfer is never
       answered with ERROR or wrong data, an access in the first ``fclk`` cycle after the release is served
       normally and returns the right data (never the aborted read's), and the write is found performed or not.
       The core keeps running: every replica, PASS_COUNT and coefficient word matches the model.
   * - ``+test=both_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - Both resets together from Verilator's random initial state, at their minimum lengths, with clock phases
       set by the seed. Then the reset values, lists, score tables, and normal operation on all four ports with
       adaptation, a short scorer run and the coefficient words read back.
   * - ``+test=both_resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8``
     - The same from another random state and other clock phases.
   * - ``+test=corner``
     - Transmit strobes 12 and 15 cycles after an accepted one (dropped, no replica, OVERRUN set, kept by a write
       of 0 and cleared by a write of 1). A withheld error (no update) and two errors in one interval (the last
       counts). MU, OUT_SHIFT and RETIRE_LEVEL written under a pass, and ENABLE cleared under a pass with the late
       slots' words read right behind it: that pass keeps its settings, its replica and its updates, and the
       following passes are disabled. ERR_LAG 3 with the error in the cycle of the transmit strobe, 2 and 9
       refused. Ages past 128 with AGE_SHIFT 0: ages saturate at 255 with retirement off, and entries retire at age
       130. A term with a true coefficient of 6 at the reset settings stays weak for more than 64 updates and
       converges without retiring. OUT_SHIFT 0 with products small enough that the lowest bit of the sum reaches
       the replica. MU 0 with full-scale codes and errors, so the coefficients of every lane saturate negative and
       then positive, with OUT_SHIFT 20 so that the replica shows them and the words read back after each half.
       Strobes stopped on port 0 and then on port 1 while the scorer serves that port alone: AHB to every region
       completes, the scorer's command to the silent port is answered and the scorer stops when asked, and the
       other ports go on being scored. Port 1 has room only in lane 0, from slot 4 on, so its promotions must pass
       over the lane's first slots. Every promoted entry holds the delays of its term and NEW, takes the lowest
       free slot of its lane, and PROMOTIONS counts them. The entry then runs ``overrun``: overruns 1, 2, 14 and
       15 cycles after an accepted strobe and 1 after another, enabled, disabled, with ADAPT and scored, with no
       dropped code in a window.
   * - ``+test=scorer``
     - Closed loop on port 0 with binary codes and an echo of the pairs (4, 11), (6, 13) and (5, 10) with gains
       80, -60 and 50, one in each lane, over full-scale stale words. The residual must fall to a sixteenth, and
       the three terms must be in the list read back after disabling, with coefficients within 4 of their gains.
       All slots are then filled, so FREE is 0, ACTIVE 48 and nothing is promoted. Raising RETIRE_LEVEL retires
       the fillers, FREE shows every lane, and the scorer fills the freed slots again. The score arithmetic comes
       next. With one code and one error every score must settle at twice its increment (LEAK 1), bits 63:48 of
       every swept word are 0, the empty slot of word 221 and words 222 to 255 keep what the host wrote, and PORT
       shows the port served. Last, with random codes and errors and LEAK 0, one alignment of the sweep to the
       strobes must explain all 665 scores of the table from the recorded errors and lagged windows.

Design review findings and required cases
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - finding or case
     - runs
   * - R1, no transmit strobes on a port: AHB, settings and promotions complete
     - ``corner``
   * - R2 and R11, a reset of one domain during a crossing, each reset alone at its minimum length in each cycle
       of a crossing, never OKAY with wrong data
     - ``core_reset``, ``fabric_reset``, ``both_resets``
   * - R3, a NEW entry over a full-scale stale word, an address freed and taken again
     - ``newword``, and every run that loads lists (full-scale stale words under every new entry)
   * - R4, freed slots are filled again after all were full
     - ``scorer``
   * - R5, score tables cleared after reset, known echo terms promoted
     - ``core_reset``, ``both_resets``, ``scorer``
   * - R6, a small true coefficient survives at the reset values of the settings
     - ``retire``, ``corner``
   * - R9, ERR_LAG 3 at the largest turnaround, 2 refused
     - ``lag3``, ``corner``, ``ahb``
   * - R12, an access in the first ``fclk`` cycle after ``frst_n`` rises
     - ``fabric_reset``
   * - R13, a term with negative correlation is promoted
     - ``scorer``
   * - R14, a score-table access during a sweep or the clear is refused
     - ``ahb``
   * - R15, settings and ENABLE written under a pass in flight do not change it
     - ``corner``
   * - R16, ERR_LAG 8 reaches the partition
     - ``lag8``
   * - access in the first cycles after ``rst_n`` rises, then served normally
     - ``core_reset``
   * - the sustained throughput and latency of the requirements
     - ``workload``

Results
-------

The twelve runs below are those of the top's sign-off in run signoff-2, which ran the bench of commit ce419e9 (run
release-1 gave the same cycle counts).
Together they simulate about 380,000 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20

   * - run
     - result
     - core cycles
   * - ``workload``
     - pass
     - 35,859
   * - ``lag3``
     - pass
     - 15,347
   * - ``lag8``
     - pass
     - 13,821
   * - ``newword``
     - pass
     - 13,339
   * - ``retire``
     - pass
     - 29,589
   * - ``ahb``
     - pass
     - 40,861
   * - ``core_reset``
     - pass
     - 27,992
   * - ``fabric_reset``
     - pass
     - 7,877
   * - ``both_resets``, seed 3
     - pass
     - 16,662
   * - ``both_resets``, seed 8
     - pass
     - 16,662
   * - ``corner``
     - pass
     - 76,240
   * - ``scorer``
     - pass
     - 85,328

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``bench_replica_interval_cycles``
     - 16
   * - ``bench_latency_cycles``
     - 30
   * - ``bench_latency_spread_cycles``
     - 0
   * - line coverage, top
     - 99.4 % (967 of 973)
   * - branch coverage, top
     - 98.4 % (381 of 387)
   * - line coverage, partition
     - 99.1 % (428 of 432)
   * - branch coverage, partition
     - 97.6 % (163 of 167)
   * - mutants caught, all modules, top
     - 29 of 30
   * - mutants caught, control logic, top
     - 18 of 20
   * - mutants caught, all modules, partition
     - 30 of 30
   * - mutants caught, control logic, partition
     - 20 of 20

Coverage, the figures of the workload run and the mutant figures come from each level's sign-off in run
release-1, with the bench of ce419e9 at both levels. The figures of the top equal those of signoff-2, whose
partition sign-off still ran the older bench and caught 27 of 30 mutants there.

The bench's own model agrees with every replica, list entry and bank word of the vector files. The bench once took
STATUS.FREE to follow ``rsp_free``, which is 0 on a disabled port, while the RTL showed the lanes with room. The
specification now states that FREE does not depend on ENABLE.

Four checks of the ``corner`` run were added for mutants that had survived. A command to port 0 without strobes
catches a partition that waits for a pass before it applies a command, because the scorer then never stops.
OUT_SHIFT 0 catches a lost lowest bit of the sum, and MU 0 catches a negative coefficient saturated to the wrong
value, which saturated replicas had hidden. Port 1 with room in lane 0 alone catches a command written to another
lane's free slot or to the lane's first slot. The three mutants that survive in the top's sign-off of signoff-2
are listed under "Not tested".

Decisions where the specification leaves room
---------------------------------------------

- SCORE_STATUS is checked only after CLEARED is set.
- After ``rst_n`` rises, ERROR is accepted for a transfer taken at the first or second ``fclk`` edge, and OKAY is
  required from the third. With ``scan_mode`` high, OKAY is required from the first, and every transmit strobe
  after the release must start a pass.
- An ERROR for a bad size, a bad alignment or an unmapped address must come without wait states, and one for a
  core in reset from the third rising edge of ``fclk`` after ``rst_n`` falls.
- The NEW bit that a LIST write with VALID clear leaves is not checked.
- A transmit strobe within four core cycles after ``rst_n`` rises may or may not start a pass. Its replica, if
  any, must be 0 and on time.
- The scorer's error for a window is the last error at the pins before that window's transmit strobe. The
  random-score check depends on this pairing.

Saturation flag
---------------

The run ``saturated`` tests STATUS bit 2 (SATURATED). It shares the entry of ``fabric_reset``, because sign-off
takes at most twelve runs. It drives one pair product per lane
so that the sum is known, and checks the bit at the range's edges (8,191 and -8,192 set nothing, 8,192 and -8,193
set it, and so do sums that truncation would wrap), with OUT_SHIFT at 2, 15 and 16, held across passes, cleared by a
write of 1 apart from OVERRUN, a clip against the clearing write in 3 clock phases and 32 steps, ENABLE cleared and
set against two passes in 48 steps each way, passes started disabled, and each reset. The register model predicts
bit 2 on every STATUS read of every run, and ``workload`` fails if any of its replicas clipped. On the RTL of
release 1.2, which has no flag, ``saturated`` fails (bit 2 reads 0), and so do ``lag3`` and ``corner``, whose
stimulus clips.

Not tested
----------

- Which of a clip and a clearing write at the same edge wins, and the edge at which SATURATED is set (the replica
  register's load, three cycles before ``rep_valid``). A write reaches the core 13 to 18 cycles after its address
  phase, so the pins bound the order of the two but cannot show the edge, and a mutant that lets the clear win
  survives the bench.
- The flag at the register defaults under ``workload``, which runs with OUT_SHIFT 10 to 13. The run checks only
  that the flag stays 0 there.

- A promotion of a third-order term by the scorer. A third-order product is at most half a pair product, so
  within a run of bench length no third-order correlation rises above the noise of the 105 pair scores. The
  third-order command fields are checked only through the score arithmetic and the term match of promoted pairs.
- The exact cycle in which a command that arrives during a pass is applied, and so a command against a
  retirement in the same or the next pass. The scorer decides when its commands arrive, and the pins do not show
  it. Only a command to a port without strobes shows whether the partition waits for a pass.
- The tie rule of the scorer (lowest term index wins), and PORT while several ports are served.
- A write to SCORE_CTRL while RUN is set. The bench stops the scorer before it changes PORT_MASK.
- Three survivors of the mutant check that no legal stimulus at the pins can tell from the design:

  - The partition's own reset flop in test mode. With ``scan_mode`` high it is bypassed, and without the bypass
    the partition would leave reset one cycle later. In that cycle every strobe into the partition still comes
    from a top register that was in reset, so every flop of the partition takes its reset value either way.
  - A transfer taken while the slave is not idle. The slave holds ``hreadyout`` low in every such state, and
    AHB-Lite gives the slave that owns the data phase its own ``hreadyout`` as ``hready``, so no legal master
    can start one. The specification does not say what the slave does with such a start.
  - The clearing of the configuration slave's BANK read counter in the state that waits for BUSY. Clearing it in
    the idle state instead changes nothing, because every BANK read passes through both states and the counter
    is used only during the read.

- The spare cells. Their inputs are tied and their outputs open, so no stimulus reaches them, and sign-off's
  equivalence checks compare the functional mode, where each spare flop holds 0. The floorplan checks hold every
  group to its mix, ties, supplies, clock root and distance, and fail with the groups near a flop removed. The scan
  check shifts through every chain with the spare flops in it.
- Scan shift and timing. The project's scan check simulates shift through every chain of both levels
  (``check-scan-port`` and ``check-scan-top``, both passed in release-4). Timing is left to sign-off and to the
  flat timing run, which in release-4 closes on both view sets with every partition port within its budget. The
  scan enable check (``flow/check_scan_enable.tcl``, in CI for the placed partition and in the top's floorplan
  checks) fails unless ``shift`` times a path from ``scan_en`` to every scan flop, clock gate and partition.
- The phase within an ``fclk`` cycle at which ``rst_n`` falls, which the bench, having no delays, cannot vary. The
  project's reset crossing check (``check-reset-crossing``) simulates the top's netlist with its SDF delays at both
  corners, ``rst_n`` falling 5 ps apart near an ``fclk`` edge while a read of a stub partition waits, and requires
  the two-cycle ERROR at every offset. Icarus applies no timing checks, so metastability is not simulated. It fails
  on the slave of release 1.2 (``test-check-reset-crossing``).
