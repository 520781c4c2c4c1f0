.. ============================================================================
.. design_review.rst
.. Faults found in the architecture plan and their fixes
.. ============================================================================

===========================
Timing Unit Design Review
===========================

1 Method
========

The architecture plan was reviewed before any design work by reviewers who
had only the customer's requirements and the plan. Their task was to break
the plan. They worked concrete cases through it step by step (area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards), recomputed its
budgets, and reported only the faults that they could show with a failing
case. The plan was then fixed (R1 to R8). A second reading of the plan found
five more faults, each present in the plan as written (R9 to R13). These are
now settled in the Timing Unit Interface Specification. A later change to the
architecture is reviewed in the same way. ECO 1, which makes a restarted
queue begin at its first entry in release 1.1, was reviewed after its RTL
change was written, by concrete cases worked through the changed queue table
and the release 1.0 RTL around it (R14). ECO 2, which adds spare cells in
release 1.2, went to reviewers who had only the requirements and the ECO 2
plan, and the plan was fixed for the five faults that they showed (S1 to
S5). ECO 3, the synchronization-loss flag of release 1.3 made in metal on
those spares, went to one reviewer who had only the requirements and the
ECO 3 plan, and the plan was fixed for the four faults shown (T1 to T4).
Release 2.0, the power recovery by clock gates and leaner trees, went to one
reviewer who had only the requirements and the release 2.0 plan. Of the
eight faults shown, seven were fixed in the plan and one was set aside with
its reason (U1 to U8). Release 3.0, the 120 MHz grade, went to one reviewer
who had only the requirements, the release 3.0 plan and the grade's limits,
and the plan was fixed for the seven faults shown (V1 to V7). The runs that
cover them are those of release 3.0's run record (runs 27 to 36; run 33
repeated run 32's layouts and signed them off).

2 Faults
========

The faults are listed below with their failing cases, their fixes and the
test or run that covers each. Testbench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Angle compares fail at the wrap. A pulse on ``angle_base_0`` from
       7,600 for 160 steps has its end at 7,760, which the angle never
       reaches after 7,679, so the channel stays on. A start of 200 seen at
       an angle of 7,000 reads as passed and fires 880 steps early, and a
       one-entry queue replayed at 1,200 fires its start of 1,000 at once.
     - high
     - Angle sums and differences are taken modulo 7,680, and a start
       counts as reached only within the partition's window behind it.
       Otherwise the cell waits for the next engine cycle (Timing Unit
       Interface Specification, section 6.2).
     - ``+test=wrap``, with starts, ends and chained starts across
       the wrap on both angle bases, and a one-entry queue
   * - R2
     - The angle freezes and jumps at the gap. At 3,000 rpm (tooth period
       333 us) the generator stops one period after the last tooth before
       the gap, as if that tooth were late. The angle stands for 12 degrees
       of crank and jumps 128 steps at the next tooth, then 43 more at the
       tooth after, whose step interval was taken from the gap period.
     - high
     - Once synchronized, the generator steps through the two missing teeth
       at the last normal period, and the tooth after the gap uses the gap
       period divided by 3 (Timing Unit Interface Specification, sections
       4.3 and 4.4).
     - ``+test=angle``, asserting a single-step advance through every gap at
       constant speed, and with a late tooth
   * - R3
     - The refill rate is below one a cycle. With a register station in
       every partition on the request and return buses, the refill latency
       of P3 was 13 cycles and its loop 14. Eight cells then give 8/14 =
       0.57 refills a cycle and 13 cells 0.93, both within the accepted
       sizing range.
     - high
     - The return, request and event feedthroughs are buffered wire with no
       register. The latency of P3 is 7 cycles and its loop 7, so 7 cells
       sustain one refill a cycle (Timing Unit Specification, sections 3.2
       and 3.3).
     - ``+test=workload`` at the chosen ``COMPARE_CELLS`` (figure
       ``refill_rate``, at least 1.0 in sign-off), and the netlist
       simulation of the refill latency of P3
   * - R4
     - Partition read data is lost with pulse events. Under the refill-rate
       workload each partition sends about one event a cycle, and four
       event buses feed a response stream of one word a cycle, so the event
       queue drops. A partition register read that returns as an event is
       dropped too, and the host waits forever. The 2-bit event kind also
       had no code left for a write acknowledgement.
     - high
     - The top acknowledges partition writes. One partition read is
       outstanding at a time, with a response register reserved before it
       leaves, and read data goes ahead of pulse events on the event bus.
       Only pulse events are dropped, and the drops are counted (Timing Unit
       Interface Specification, sections 7.3 and 9).
     - ``+test=saturate``, with ``host_rsp_ready`` held low,
       checking that every read completes and that the drop counters match
       the missing events
   * - R5
     - Host reads and configuration writes starve behind refills. At one
       refill a cycle, port 1 of every bank and every return bus are busy
       each cycle. With refills always first, a host read of a bank or a
       configuration write to a partition waited for the whole run, and the
       in-order command stream held every later command, a channel disable
       included.
     - medium
     - Host reads use SRAM port 0, which serves the host alone. A
       configuration word waits at most 4 cycles for its return bus, and
       then the top skips one refill issue for that partition (Timing Unit
       Interface Specification, section 10).
     - ``+test=starve``, asserting both bounds during full refill
       traffic
   * - R6
     - Scan shift clears the chains. The reset synchronizer and the reset
       register of each partition were on the chains. A 0 shifted through
       one of them clears every flip-flop behind it, so that partition's
       chains shift out zeros.
     - high
     - Those registers are kept off the chains, and the internal resets are
       held inactive while ``scan_en`` is 1 (Timing Unit Specification,
       section 8).
     - scan shift simulation through every chain on the routed netlists,
       with patterns of zeros and ones
   * - R7
     - Turned SRAMs cannot reach the met5 grid. The SRAM's ``vccd1`` and
       ``vssd1`` pins are vertical met4 bars along its short edges. Turned
       by 90 degrees, the bars run parallel to the horizontal met5 straps,
       and a strap gets a via only where it happens to lie on a bar (about
       3% of placements), so the eight macros are left unpowered.
     - high
     - The macros are not turned. The south row is in R0 and the north row
       in MX, so both read ports face the middle channel (Timing Unit
       Specification, section 5.2).
     - sign-off grid and IR checks at the top, and the floorplan check
       script (macro orientation)
   * - R8
     - The floorplan misses both utilization targets. 19,000 cells of about
       12 um2 at 60% need 380,000 um2, but the partition was 290 x 1,130 um
       (328,000 um2, about 70%). At the top, standard cells alone over the
       area left by macros and halos gave about 27%, and the turned SRAM
       block left no room for the strips.
     - high
     - Utilization counts standard cells, taps and macros over the core. A
       partition's core is its cell area over 0.60, and the top's cells,
       SRAMs and partitions fill 54% of its core, which gives a die of about
       3.94 x 1.575 mm from the estimates (Timing Unit Specification,
       section 5.1).
     - floorplan check script on every placed and routed database, and the
       outline in the specification's limits from RTL freeze
   * - R9
     - A replayed descriptor fires again as soon as its pulse ends. A
       one-entry queue holds an unchained ``time_base_0`` descriptor with
       start 1,000,000 and duration 100,000. Its replayed copy becomes
       active at 1,100,000, where the start lies less than 2^31 behind, so
       it fires at once and again after each refill. An angle descriptor
       whose pulse is shorter than the window does the same (start 1,000,
       duration 3 and window 8, where the copy is active at 1,003 and the
       start is still inside the window).
     - high
     - An unchained time-based sequence fires once and then halts its cell
       until the host clears the run bit. A replayed angle descriptor can
       fire only after a compare has seen its start outside the window
       (Timing Unit Interface Specification, sections 6.2 and 6.4).
     - ``+test=basic`` (time) and ``+test=angle`` (angle)
   * - R10
     - A pulse that starts at an angle has no width in time. Start and end
       were compared on one base, so the width was in angle steps. At 6,000
       rpm a step lasts 2.6 us, 260 times the 10 ns resolution, and the
       width changes with speed. A stalled engine leaves the injector open,
       and a chained offset in time after an angle pulse has no meaning.
     - high
     - The end kind bit chooses the unit of the duration, with core clocks
       as the default, and chained offsets are in core clocks. A pulse
       whose end is in angle ends at once when synchronization is lost or
       the engine stalls (Timing Unit Interface Specification, sections
       5.1, 6.2 and 6.3).
     - ``+test=angle``, and ``+test=stall`` of the corner testbench
   * - R11
     - The first compare after a change of base uses the old base. An angle
       pulse ends at 1,003, and the next descriptor selects ``time_base_0``
       with start 0xC0000000 while ``time_base_0`` is 0xBFFF0000. The
       compare register still holds the angle 0x3EB, and 0x3EB - 0xC0000000
       modulo 2^32 is 0x400003EB, below 2^31, so the pulse starts 655 us
       early.
     - high
     - The compare register carries the select of the base that it holds,
       and a compare counts only when that select matches the cell's phase,
       so the first compare after a change is skipped (Timing Unit
       Interface Specification, section 6.2).
     - ``+test=angle``
   * - R12
     - Nothing starts a cell's first refill or removes the descriptors it
       holds. If a cell requests whenever its prefetch is empty, it loads
       whatever the SRAM holds straight after reset, such as an angle start
       of 50,000 that is never reached.
     - high
     - Each queue has a run bit, cleared by reset. Setting it issues the
       first refill, and clearing it empties the cell and discards refills
       in flight (Timing Unit Interface Specification, sections 5.2 and 10).
     - ``+test=reset``, and ``+test=run_clear`` of the corner testbench
   * - R13
     - The read index is undefined when the host replaces a queue table
       entry during a refill. With length 16 and index 9, a new entry with
       base 64 and length 4 that keeps the advanced index 10 sends the next
       refill to address 74, a descriptor of another cell.
     - high
     - A queue table write sets the index to 0 and wins over an index
       advance in the same cycle (Timing Unit Interface Specification,
       section 10).
     - ``+test=collision``, and ``+test=queue_write`` of the corner
       testbench at the exact cycle
   * - R14
     - ECO 1 was worked through and no fault was found. A queue of three
       entries was stopped with a refill in the SRAM read stage and
       restarted at the closest spacing. With the clear at edge c, that
       refill is dropped at c + 1, the cell's last request is sampled at
       c + 4 at the latest, the restart comes at c + 6 (c + 10 when the
       flush word waits 4 cycles), and the first refill samples entry 0 at
       c + 8. A
       ``QUEUE_READ`` sent straight after the restart reads run 1, index 0
       and wrapped 0. A one-entry queue that had wrapped gets a first refill
       that is not a replay. After ``QUEUE_WRITE`` and then ``QUEUE_RUN``,
       the restart loads the base that the write set, the same address. A
       restart takes effect at edge 8 at the earliest after reset, when the
       table still holds its reset values. While ``scan_en`` is 1 the scan
       flip-flops take their scan data pins, so the new gates, which sit in
       front of their D pins, cannot disturb a shift, and the ECO changes no
       scan data pin or clock.
     - none
     - None needed. The patch asserts that a restart meets neither an index
       advance nor a queue write, which holds for the reasons given in the
       Timing Unit Interface Specification, section 10.
     - ``+test=restart`` and ``+test=restart_wrap`` of the corner
       testbench, and the scan shift simulation of the changed top
   * - S1
     - The spares do not fit in the partition. Twenty full groups at drive
       1 take 1,430 to 1,600 um2, and the partition had about 790 um2 of room.
       Unless 640 to 810 um2 of hold buffers come out, it ends at 61.16 to
       61.2%, above the 61.0% that the floorplan check allows, and the first
       draft had no fallback.
     - high
     - The area that the removal of hold buffers recovers is measured first
       on a copy of the release database. If it falls short, the group mix
       is thinned before the 150 um goal is loosened, and the distance
       reached is recorded (Timing Unit Specification, section 13.6).
     - the floorplan check's utilization of the ECO 2 partition (60.7%),
       and the spare distance report
   * - S2
     - The hold buffers stay in ``shift``. The D hold arcs of the scan
       flip-flop carry no condition, so they are checked in ``shift`` as in
       ``func``, and a minimum input delay of 0 ns kept in the ``shift``
       constraints keeps every buffer.
     - high
     - The derived minimum delay goes into the constraints of both modes
       (Partition Budgets and Bus Plan, section 2.5).
     - hold in each mode at ``ff_n40C_1v95`` and ``ss_100C_1v60``, before
       and after ECO 2, in the run record (input hold report, both modes)
   * - S3
     - A budget taken from P0 keeps the buffers in every copy. One budget
       serves all four copies, and P0's inputs come from top registers
       beside its west edge (about 20 um), so P0 allows almost no minimum
       delay. The plan also said that every station path crosses a
       partition width.
     - high
     - The budget is derived from P1 to P3 with OCV at the fast and slow
       corners (Partition Budgets and Bus Plan, section 2.5), and the delay
       that P0 then needs is added once at the top, on its side of the nets.
       The plan's section on the buses was corrected, and so was the Timing
       Unit Specification, section 6.
     - flat hold at ``ff_n40C_1v95`` and ``ss_100C_1v60`` on every
       partition input of all four copies, before and after ECO 2
   * - S4
     - Hold repair moves release cells. Keeping only the needed buffers by
       hold repair inserts buffers again, and legalizing them moves release
       cells, so the frozen placement check fails. The cells to list under
       ``except`` cannot be known in advance.
     - medium
     - Buffers are only removed, each where hold in both modes at the fast
       and slow corners stays at or above the margin. New cells go only on
       free sites, with the release cells locked, and ``except`` names the
       removed buffers by the hold buffers' name pattern.
     - the sign-off command's frozen check (``cells_moved`` 0)
   * - S5
     - Two spares share a name. A name of the form
       ``spare_<group>_<kind>`` gives both inverters of a group the same
       name.
     - medium
     - Spares are named ``spare_r<row>_c<column>_<kind>_<index>`` (Timing
       Unit Specification, section 13.5).
     - the spare list in the hand-off views
   * - T1
     - A clearing write loses a second loss. A read at t1 shows bit 3 = 1,
       a second loss at tB (t1 < tB < t2) finds the flag already set, the
       host's clearing write at t2 clears it, and a regain before the next
       read hides the second loss. Clearing before the read instead
       discards losses that were never read.
     - high
     - A ``CONTROL_READ`` of ``STATUS`` returns the flag and clears it at
       the same edge. A fall at that edge leaves it set, and writes to
       ``STATUS`` stay ignored (Timing Unit Interface Specification,
       section 8.1).
     - ``+test=sync_lost`` (a loss regained before the next read, two
       losses between reads) and ``+test=sync_lost_edges`` (a fall at the
       read's edge) of the corner testbench, on the RTL and on the routed
       netlist of release 1.3
   * - T2
     - The fall is taken one cycle early. Tapping the generator's next
       state sets the flag one edge before bit 0 falls, and the control
       registers cannot express that tap, so the patched RTL needs a
       previous-value register that the one-flop netlist lacks. Equivalence
       then fails, and a read in the cycle after the fall differs between
       the RTL and the netlist.
     - high
     - The flag rises at the edge at which ``STATUS`` bit 0 falls. The fall
       is the generator's ``synchronized`` register against base bus bit
       96, its copy one cycle later that bit 0 reads, and the patch gives
       the control registers the port for the first (Timing Unit
       Specification, section 14.2), so the RTL and the netlist hold the
       same registers.
     - equivalence of the ECO 3 netlist with the patched RTL, in the
       sign-off command and the project's own check, and the collision rows
       of ``+test=sync_lost_edges`` on the RTL and the routed netlist
   * - T3
     - Bit 3 of every register is corrupted. An OR into bit 3 of the read
       multiplexer without the ``STATUS`` read select sets bit 3 of every
       control register after a loss, and a read-modify-write of
       ``GENERATOR_CONTROL`` would write it back.
     - medium
     - Bit 3 is the flag ANDed with the ``STATUS`` read select, ORed with
       the old bit 3. The select is made from the netlist's own address and
       opcode decodes, so the fix needs two AND-OR gates and spans five
       groups with the inverter pairs on the way (Timing Unit
       Specification, section 14.3).
     - ``+test=sync_lost``, which reads every control register with the
       flag set, and equivalence
   * - T4
     - A gated leaf misses the fall. A leaf chosen by arrival alone may lie
       behind a clock gate, and a flip-flop clocked only while the gate's
       enable is 1 misses a one-cycle fall, so the loss goes unreported as
       before.
     - medium
     - The leaf must reach the clock port through clock buffers and
       inverters only, and the ECO script stops on any other cell in its
       path (Timing Unit Specification, section 14.4).
     - the ECO script's leaf check, seen to stop on a scratch copy of
       release 1.2 with a clock gate in the chosen leaf's path (run 20),
       and the flag's insertion delay and skew in the run record
   * - U1
     - A selected base gated by carry lanes loses its upper bytes. A cell's
       compare value holds the base that its descriptor selects. Gated by
       byte lanes on the carry alone, a change from ``time_base_0``
       (0x3A7F_1204) to ``angle_base_0`` (0x0A05) loads only the low byte,
       so the cell compares 0x1205 and fires 2,048 steps early, and a change
       back leaves the upper bytes at 0 for up to 2^24 cycles.
     - high
     - A register that holds a selected base is gated only by an enable
       that covers every change of its value. Each byte of the compare value
       loads where the cell's base switched or the selected source's byte
       changed at its last edge (Timing Unit Specification, section 15.5).
     - the locked ``+test=angle`` and ``+test=workload`` runs, the carry run
       ``+test=time_carry`` of the base change testbench on the RTL and the
       routed netlists, and the mutants of each compare byte's enable
   * - U2
     - An angle base gated by carry keeps its old upper byte. An offset
       write of 3,840 moves ``angle_base_1`` from 0x0064 to 0x0F64 with the
       low byte unchanged, and a resynchronization at a cam edge does the
       same, so stations gated by carry keep the old upper byte for up to 24
       degrees.
     - high
     - Only a register that holds one counting time base is gated by lanes
       on its carry. Angle bases load where they change, at the generator
       on an angle or offset change and in the partition where the
       equalized angle differs (Timing Unit Specification, section 15.5).
     - ``+test=offset_write`` and ``+test=resync`` of the base change
       testbench, on the RTL and the routed netlists, both seen to fail on a
       copy that loads ``angle_base_1`` only on an angle step or on
       synchronized cycles
   * - U3
     - The partition's input budget overstates hold on a leaner tree.
       Release 1.2's minimum input delay counts from its clock tree to the
       station, and a release 2.0 tree moves that launch by some delta, so
       the partition's own sign-off credits hold that the flat design does
       not give, where ECO 2 removed the hold buffers.
     - high
     - The minimum input delay is derived again from release 2.0's first
       partition tree at the fast and slow corners with OCV (0.245 ns at
       the fast corner, set to 0.20 ns), the partition's hold buffers are
       placed by it, and P0's delay comes from hold repair at the top
       (Partition Budgets and Bus Plan, section 2.6).
     - flat hold at ``ff_n40C_1v95`` and ``ss_100C_1v60`` at every
       partition input of all four copies (input hold report), in the run
       record
   * - U4
     - The tree is thinned while only the typical corner's clock slew limit
       of 150 ps is kept, and slews at the slow corner are 1.5 to 2 times
       larger. The reviewer read the requirements as measuring clock slew at
       every corner.
     - medium
     - None. The requirement to measure clock-path slew at every corner
       applies where the constraints set ``set_max_transition
       -clock_path``, which these do not. The tree is held to the sign-off
       command's clock slew limit, and the slow corner's slew enters setup
       and hold at the slow corner, which are met.
     - the sign-off command's clocks check, and flat timing at
       ``ss_100C_1v60``
   * - U5
     - The baseline figures were quoted from release 1.0's build, which
       lacks ECO 1's cells, ECO 2's spares and the hold buffers that ECO 2
       removed.
     - low
     - The baseline is release 1.3: release 1.2's partition and release
       1.3's top, from run 21.
     - the before-and-after table of the release 2.0 run record
   * - U6
     - A target register behind a gate enabled by "cell active" would load
       in every cycle of a pulse and lose its end target, if that superset
       gate replaced the load enable.
     - medium
     - A group behind a superset gate keeps its exact load enable at D. No
       release 2.0 group sits behind a superset: the target's gate takes
       its exact load enable, start, pulse end or activate (Timing Unit
       Specification, section 15.4).
     - the locked chained pulse runs (``+test=basic``, ``+test=angle``,
       ``+test=random``) and the mutant of each term of the target's enable
   * - U7
     - The queue table's read index and wrapped bit advance on every refill,
       one a cycle for each partition on the workload, so a gate enabled by
       host writes alone loses refills, and the 7.95 mW estimate counted them
       as idle.
     - medium
     - A gate's enable covers every write condition, host writes and refill
       updates alike. The index's gate opens on a host write, a restart and
       a refill advance, and the estimate counts the refills (Timing Unit
       Specification, section 15.3).
     - the locked ``+test=workload`` and restart runs, and the mutants of
       each write condition of every gate's enable
   * - U8
     - The third and fourth bytes of a time base first carry after 65,536
       and 16,777,216 cycles, so no locked run reaches them, a mutant of
       those lane enables survives, and the gate-level latency run never
       sees them move.
     - medium
     - A run reaches every carry of both time bases on the RTL and on the
       routed netlists, and the mutants of each lane enable are caught by
       it.
     - ``+test=time_carry`` of the base change testbench (carries into
       bytes 1, 2 and 3 at edges 2,050, 65,538 and 16,777,218), on the RTL
       and the routed netlists, ``+test=prescale_carry`` (time_base_1's
       carry into byte 3 with ``PRESCALE`` at 1) on the RTL, and the lane
       mutants
   * - V1
     - Scheduling the SRAM clock early only moves slack from the refill
       address stage (-1.18 ns at ``addr1`` on release 2.0's layout at
       8.333 ns) to the read stages, and the skew limit caps it at 0.7 ns.
       The plan's table also gave the crossbar's failing endpoints to the
       SRAM read data, where they start at the crossbar's own select
       register.
     - high
     - The address and read stages are budgeted together and recovered by
       synthesis and repair at 8.333 ns and by placement. The SRAM clock is
       left where the tree puts it, and the return path to P3 is timed again
       with the crossbar's registers where they now are.
     - flat timing at ss of the ``addr1`` pins, the SRAM to crossbar and
       SRAM to ``descriptor_read_data`` paths and the P3 return inputs,
       beside the SRAM clock arrivals (runs 27, 28 and 32)
   * - V2
     - Power scales with the clock, so release 2.0's 11.80 and 120.65 mW
       become about 14.2 and 145 mW at 120 MHz before any change, and the
       partition has about 0.8 mW for superset enables, load-enable
       flip-flops, faster adders and larger cells.
     - high
     - Each change carries a power estimate, the enable fixes are chosen
       with it, and power is taken with the workload's activity a cycle at
       8.333 ns. The four cell gates keep their exact enables, and the top's
       two superset gates add edges only in stall cycles and in writes held
       behind a refill read.
     - sign-off power at 8.333 ns at both levels, the power table by unit
       and kind and IR drop (runs 28 and 32), and the engine run with a
       turning crank
   * - V3
     - A host output has 8.333 - 4.5 - 0.3 = 3.533 ns inside the block, and
       sign-off holds port registers within 300 ps of the mean clock
       arrival, so the response word's -1.42 ns and the channel outputs
       must come from logic and wire, and neither may take a register.
     - medium
     - Each host and channel output comes straight from a register, and
       the flow places each host output register beside its pin.
     - flat timing at ss of ``host_rsp_*``, ``host_cmd_ready`` and
       ``channel_out``, each arrival split into clock, clock to output,
       logic and wire (``make v3-paths``, runs 27 and 32), and sign-off's
       port registers
   * - V4
     - The plan's fallback for an oversized outline is a smaller
       ``COMPARE_CELLS``, which changes the function, and load-enable
       flip-flops for the descriptors alone cost about 20,000 um2.
     - medium
     - ``COMPARE_CELLS`` stays 14, each change carries an area estimate,
       and an outline that the cells outgrow is derived again by the
       specification's rules.
     - the floorplan check on the first build (61.2%, run 28) and on the
       derived outline (runs 30 to 32)
   * - V5
     - The feedthroughs already run on met3, the only horizontal signal
       layer above met1 in a partition, so a change of layer cannot recover
       P3's -0.37 ns.
     - low
     - Repeaters, with the same pins in all copies, and each crossing's
       budget written again in the bus plan. A crossing's met3 wire has an
       RC delay of about 1 ps, so its time is in its drivers and a wider
       wire was not used. Release 3.0's feedthroughs lost the hold buffers
       that its first build had given them (Partition Budgets and Bus Plan,
       section 2.7).
     - flat timing of the P3 request and event endpoints and the bus plan
       check (runs 28 to 32)
   * - V6
     - 8.6 ns is not a 32-bit chain of full adders at 0.8 to 1.05 ns each,
       so the plan's description would mislead the estimate of a faster
       adder.
     - low
     - The path is described as measured: about twenty stages, two of them
       full-adder cells.
     - the path table of release 3.0's run record, before and after (runs
       27 and 31)
   * - V7
     - Other figures counted in cycles change with the grade (the time
       bases' wrap, the furthest start time, the input filter), and the
       plan named only the tick, the resolution and the stall timeout.
     - low
     - The interface specification gives every figure counted in cycles
       for both grades.
     - the Timing Unit Interface Specification, section 13
