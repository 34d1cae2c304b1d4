Design review
=============

The plan of the track-segment finder was reviewed against the requirements
before design work began. Each finding below was shown on a concrete case
worked through the plan, and the specification carries every accepted fix.
Bench runs are runs of `tsf_tb`. Flow and sign-off runs are named by what they
check.

The review also recomputed these and found that they close: the write offsets
of 16 and 48 bits, the strip windows against shifts of up to 8 (strip columns
7 to 120 needed, 0 to 127 stored), 8,192 vote cycles at four lanes, the SRAM
read path, 5.2 ns inside for the candidate link, the broadcast within E5, the
pin counts on every edge, and via current density at 70% of the limit.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - `hit_` was valid/ready with registers on both sides of the boundary.
       An engine saw a fall of ready two cycles late and had already launched
       up to three more records into a register that was no longer emptied,
       so records were overwritten while the engine counted them as sent.
       This happens whenever two engines hit in the same cycles.
     - high
     - `hit_` is credit based. Each engine starts with four credits,
       `cand_merge` has a four-entry buffer per engine and returns one credit
       per record taken.
     - backpressure, with dense rows in all four strips and cand_ready
       toggling
   * - DR-2
     - Tile N ends with records queued behind a low cand_ready, and
       bist_start arrives with the engines idle. The march writes every FIFO
       word, the host later receives march patterns, and tile N's
       end-of-tile record is lost. A host read during the march can also meet
       a port-A write to the same word.
     - high
     - BIST starts only with the engines idle and the FIFO empty, and
       img_ready is held low while it runs. DR-15 widened the start
       conditions.
     - bist, with bist_start issued while records are queued
   * - DR-3
     - A 0.88 x 1.6 mm partition at 53% holds about 428,000 um2 of cells.
       About 7,000 scan flops alone take about 442,000 um2, and the engine
       needs about 660,000 um2.
     - high
     - First floorplan at about 1.0 x 1.85 mm per partition and
       4.2 x 2.2 mm for the die. The outline and `LANES` are set from the
       first synthesis and placement.
     - first synthesis cell count per level in runs/, placed utilization
   * - DR-4
     - With each partition a black box, all north-south current of the top
       flows in the TopMetal1 trunks of the 40 um channels. At 1.25x peak an
       18 um trunk drops about 32 mV, and even a 40 um trunk about 14.6 mV,
       against 15 mV for the top.
     - high
     - The top's TopMetal1 straps also run over every partition, drawn
       exactly on its full-height TopMetal1 supply pins, so the top's own
       database carries the north-south current and its IR analysis counts
       it.
     - the top's sign-off IR (1.0% at the workload's power), the project's
       IR and current-density script at 1.25x peak
   * - DR-5
     - nx = 2 with slopes 0 and +8, ny = 1, threshold 5. A grain sits at
       column 0 on layers 0 to 5 and at columns 4, 4, 5, 5, 6, 6, 7 on layers
       9 to 15. Column 0 reaches 6 with column 1 at 0, so it is a candidate,
       but the engine computes column -1 at slope +8 from the shifted grains,
       gets a larger height and suppresses column 0. Column 383 fails in the
       same way at slope -8. The identical engines do not know their strip.
     - high
     - Static `strip_id` port on each engine, tied at the top. Every slot
       outside the tile is forced to height 0 before the peak test.
     - edges, with this case at both tile edges and tracks across each
       strip boundary
   * - DR-6
     - img_ready comes from a flip-flop and is still 1 in the cycle after the
       6,144th word. A sender that goes straight on has tile N+1's header
       accepted there, it is classified during tile N's vote, and tile N's
       records get tile number N+1.
     - medium
     - A one-word skid register in `link_rx` holds such a word unparsed
       until the receiver reopens. `tile_ctrl` latches the tile number at
       `seq_start`.
     - back2back, with no idle cycle between a tile's last pixel word and
       the next header
   * - DR-7
     - The lanes of a pass share iy, so a row takes ny x ceil(8 / LANES)
       passes. With 5 or 6 lanes that is still 16 passes and 8,192 cycles,
       and vote cycles x lanes is 40,960 or 49,152 against 40,000.
     - medium
     - `LANES` takes 2, 3 or 4.
     - workload, by its vote_cycles and lanes figures
   * - DR-8
     - The FIFO is empty with both pointers at 6 (Gray 0101). A core reset
       alone clears the write pointer to 0000, two bits at once. The host's
       synchronizer can capture 0100 or 0001, the FIFO looks non-empty, and
       the framer sends entry 6 of an earlier tile.
     - medium
     - First fixed by giving each side's `reset_sync` the AND of both raw
       resets. That fix failed in its turn (DR-14) and was replaced by the
       alive-flag scheme, in which a side that does not see the other alive
       stops and clears its own pointer.
     - reset_core, reset_host, with the pointers at a multi-bit Gray step
       and an access in the first cycle after release
   * - DR-9
     - Alternating full and empty columns give 48 candidates per strip row,
       192 a row and 12,288 a tile. The merger writes one a cycle and the
       host drains 0.868 a core cycle, so the end-of-tile record enters the
       FIFO near cycle 13,700, beyond the 10,000-cycle bound.
     - medium
     - None in the datapath, because the candidate link itself carries one
       record a cycle. The specification states the density up to which the
       bound holds (6,000 candidates, at most 128 in a row), the workload
       stays within it, and a denser tile must lose, repeat and hang nothing.
     - backpressure, with a dense striped tile checked record for record and
       its vote time printed, and workload for the figure
   * - DR-10
     - If scan_en, test_mode and rst_core_n were registered at the
       partition's pins like data ports, those registers would be chain flops
       themselves and follow the shifted data. Flops would capture instead of
       shift, memory enables would open during shift, and case analysis
       would stop at the register.
     - medium
     - `clk_core`, `rst_core_n` (through its own `reset_sync`), `scan_en`,
       `test_mode`, `scan_in`, `scan_out` and `strip_id` are not registered
       at the partition's pins.
     - scan shift simulation through every chain on the final netlists, at
       both levels
   * - DR-11
     - In strip 0, tile columns 48 to 63 of word 0 were held for half 1 and
       written at E5, the edge at which word 1 writes tile columns 64 to 111
       into the same half at its own E4. One write is lost on every row of
       strips 0, 1 and 2.
     - medium
     - The held part is merged into the next word's write (same address,
       disjoint columns). It is written alone one cycle later only when no
       word follows.
     - stalls, with the link stalling between the two words of a straddle,
       and back2back, both with pixels in the straddled columns that change
       the candidates
   * - DR-12
     - With the top's tree balanced to about 2.9 ns and the output budget
       taken from the pin, img_ready needs 1.05 x 2.9 + 0.47 + 0.05 + 5.64 =
       9.21 ns against 8.42 ns.
     - rejected
     - Port delays count from the mean clock arrival at the top's registers,
       so the insertion delay cancels except for its 5% derate (about
       0.15 ns). An early clock branch for the link registers would instead
       break the rule that port registers lie near the mean arrival.
     - sign-off timing at the top, with the port registers within 0.3 ns of
       the mean

Review of the specification
---------------------------

A later review worked cases through the specification as it then stood. Each
case held for the text as written, and the specification as it stands carries
each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - The host holds cand_ready low for longer than a tile load. Tile N's
       last records wait in the merger while tile N+1 loads and its
       `seq_start` latches the new tile number, so the waiting records leave
       with N+1's number.
     - high
     - img_ready stays low from a tile's last pixel word until that tile's
       end-of-tile record is in the FIFO.
     - backpressure
   * - DR-14
     - The AND of both raw resets cleared the FIFO state of both sides
       asynchronously. A reset of one domain alone therefore changed
       flip-flops that the other domain's running logic was sampling, which
       could leave it metastable or with a partial pointer.
     - high
     - Each side's FIFO logic is reset only by its own reset. Each side keeps
       an alive flag that the other synchronizes in two stages against three
       for the pointers, stops and clears its own pointer synchronously while
       the other is not seen alive, and resumes when both are. Each reset
       lasts at least 100 ns.
     - reset_core, reset_host, reset_both. RTL simulation shows no
       metastability, so the structure is also held by the sign-off crossing
       check.
   * - DR-15
     - BIST started when the engines were idle and the FIFO empty. The
       engines are idle while a tile loads, so a BIST could start in the
       middle of a load and overwrite the pixels already stored, and records
       still in the merger buffers were not taken into account.
     - high
     - BIST starts only between packets with img_ready low, the link and
       write pipelines empty, no tile loaded or voting, the merger buffers
       empty and the FIFO empty. An earlier request stays pending, and the
       receiver stops at the end of any packet while one is pending.
     - bist
   * - DR-16
     - The march reached the FIFO macros through their A-side BIST pins only,
       with the B side tied off. Port B, the only port that reads in
       operation, was never tested, so a fault on its read path would pass.
     - medium
     - A port-B pass on clk_host through the B-side BIST pins follows the
       march, with a checkerboard background and its inverse written through
       port A, so every B data bit is read as 0 and as 1.
     - bist. No bench run injects a port-B defect, because the macro model
       cannot be faulted from the bench, so only the passing case is shown.
   * - DR-17
     - Tile geometry was a configuration register with no defined effect. A
       tile narrower or shorter than 384 x 64 had no stated packet length,
       stored columns, rows voted or edge rule.
     - medium
     - The GEOMETRY register gives columns (1 to 384) and rows (1 to 64). A
       tile packet is 96 x rows words long. Columns outside the width are
       written as 0 and forced to 0 in the peak test, and rows outside are
       not read.
     - config, edges
   * - DR-18
     - After a core reset in mid-packet the image source went on with the
       rest of its packet, and the receiver parsed its pixel words as
       headers.
     - medium
     - The image source abandons its packet at a core reset, so the first
       word after release is a header. The link has no start-of-packet, so
       this is a rule of integration, given in the Integration notes,
       section Resets.
     - reset_core

Review of the partition floorplan at 53%
----------------------------------------

The partition floorplan was redesigned to reach 53% utilization within the
die-area goal of 2,005,000 um2. Before it was built, it was reviewed against
the requirements and the new floorplan alone (its section of this
specification and the scripts that build it). The rows below are the
review's findings as they were shown, with the floorplan as first proposed:
all four macros R0 or MX with a register band under each far macro, side
channels open to cells at 33 to 50%, and the core sized for 53% routed.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-19
     - The sizing counts scan twice: the area that the script sums after
       scan replacement is multiplied by a growth of 1.19 that already holds
       scan, so the die comes out at 486 rows, 2,029,399 um2, over the goal.
     - high
     - None needed. The growth of 1.19 was measured from the same
       post-scan figure (605,117 um2, the floorplan log's OUTLINE line) to
       the routed 718,366 um2, so scan is counted once. The die is
       1,987,813 um2. The script's comment now says which area it sums.
     - floorplan stage log, own utilization check on the routed partition
   * - DR-20
     - The Metal2 and Metal4 obstructions drawn over each macro cover its
       Metal2 signal pins, so the router could not reach them.
     - high
     - None needed. The same obstructions stood in the first and second
       partition routes, whose sign-off DRC and LVS passed with every macro
       pin connected.
     - sign-off drc, lvs and routing checks of each route
   * - DR-21
     - The far macros' word copies were checked against a fixed count of
       128, which holds for two lanes only. At four lanes the floorplan stage
       stops.
     - high
     - The expected count is now 64 times the lane count read from the
       netlist. `LANES` is 2, so the present build is unchanged.
     - floorplan stage
   * - DR-22
     - A routed cell area 3% above or below the expected 720,000 um2 gives
       54.3% or 51.2%, outside 53% +/- 1, and a die sized for +3% breaks the
       goal.
     - medium
     - Accepted. The growth factor is measured on each route and the outline
       follows it, and the routed partition is held to the window by the own
       utilization check and by the floorplan check in CI.
     - own utilization check, `flow/check_floorplan.tcl`
   * - DR-23
     - 53% holds only for cells over core less macros. Over the rows left
       after the halos the same layout reads 54.7%, and the flow's own area
       report 67%.
     - medium
     - None needed beyond stating it. The specification defines utilization
       as cells over core less macros, and the own check and the CI check
       compute it that way.
     - own utilization check
   * - DR-24
     - The two register bands hold about 10,000 um2 each in 137,600 um2 of
       rows. The datapath band must then take about 78% once routed, and any
       overflow goes to a register band on the far side of a macro.
     - medium
     - `u_mem2` is turned to MX and faces the port band, which holds its
       write and BIST sources, and sits back to back with `u_mem0`. Its
       register band is gone and the datapath band gains 121 um (780 um).
       The side channels beside `u_mem1` take no cells, which keeps
       datapath registers out of the remaining register band.
     - placement and global route trials in runs/strip_engine_floorplan.rst
   * - DR-25
     - The specification still gave the top as 4558.08 x 2362.50 um, over
       the top's goal of 10,250,000 um2.
     - low
     - The top is 4558.08 x 2230.20 um, 10,165,430 um2 and 2.04 to 1.
     - own aspect check, sign-off goal on die_area_um2
   * - DR-26
     - The band table gave the port band as 120.96 um where the script
       makes 122.40 um, because the macro height is not a whole number of
       rows.
     - low
     - The table now gives the heights that the floorplan log reports.
     - floorplan stage log

Findings after release 1.0
--------------------------

Release 1.0 passed sign-off at both levels, but the own port-skew check
failed on it. The case below was shown on the release build's flat timing,
and release 1.1 closes it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - Across the partition boundary, single register pairs stood up to
       0.755 ns apart at slow (``u_strip0/hit_valid`` to the merger's
       ``write_ptr[2]``) and 0.331 ns at fast, against 0.3 ns, although the
       two sides' means lay within 0.08 ns. A boundary path with that skew
       loses or gains 0.76 ns of its budget, which the port budgets between
       the levels do not allow for. The worst pairs all had an ungated
       register on one side: those hang on register trees that span a
       whole level (runs/clock_balance.rst, Boundary pairs at release 1.0).
     - high
     - Closed in release 1.1. The ungated boundary registers of each level
       have a clock tree of their own (the partition's port tree
       clk_core_ports and the top's boundary tree clk_core_boundary), and
       a trim stage at each level, between the detailed route and the
       timing ECO rounds, delays those trees' roots and the partitions'
       clock pins on the extracted routed design until the larger of the
       slow and fast offsets stops falling. The top has a third ECO round
       that resizes cells and repairs hold, as the partition's does. Four earlier attempts balanced on the CTS stage's
       placement estimate and missed (runs/clock_balance.rst). On the
       release run every boundary pair is within 0.224 ns at slow and
       0.133 ns at fast; the corners still pull the port tree apart by up
       to 0.11 ns.
     - own port-skew check at slow and fast on a clean-checkout
       ``make signoff`` of the trial (runs/clock_balance.rst, Fourth
       attempt); for the fifth attempt, the own port-skew, flat-timing and
       boundary-pairs runs on build V (runs/clock_balance.rst, Fifth
       attempt), the release runs R12 to R12f, and the release run R14 of
       845116a: SIGNOFF PASS at both levels, OWN CHECKS PASS and
       ``make boundary-pairs`` (runs/release_1_1.rst)

Findings on the clock trees of release 1.2
------------------------------------------

Release 1.2 rebuilds the clk_core trees of both levels for insertion and
power (doc/spec.rst, Clock trees). The plan of that change was reviewed
before the build, with the cases below. The statuses give the release
build's figures (run R19, whose databases are the same files as those of
runs R17 and R17b; runs/release_1_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - The chip clocks the deserializer's flops to the block's insertion,
       6.451 ns at slow and 2.828 ns at fast in release 1.1. With the top at
       4.5 ns and the chip unchanged, the image link's port registers keep
       0.60 ns inside the cycle against about 2.55 ns planned, and without a
       fast target the spread that the chip's tree must copy has no bound.
     - high
     - Closed on the release build (runs/release_1_2.rst). The top's insertion
       is 3.964 ns at slow and 1.677 ns at fast, the partition's 2.293 and
       1.005 ns, all under their targets; the integration notes list them and
       the new outline as interface changes from release 1.1, and the top's
       Liberty carries them (``make top-views-check``: every link within
       0.009 ns of flat timing).
     - own insertion measure (``make clock-breakdown``) at slow and fast on
       the release build, the port timing table, and
       ``make top-views-check`` on the release build's views
   * - DR-29
     - If each top register group takes its own delay of about 4.3 ns from
       the trunk, only the pin buffer is common, and a top
       register-to-register path carries 5% of 4.3 ns on each side: 0.16 ns
       of setup and 0.07 ns of hold at fast, more than the top's slacks.
     - medium
     - Closed on the release build. The shared delay is two cells
       (0.763 ns at slow); the worst setup path between two top registers
       (+0.928 ns) shares the input buffer, the shared delay and the
       register branch's trunk, and pessimism removal gives back 0.171 ns.
       Top setup +0.555 ns, hold +0.082 ns (runs/release_1_2.rst, Common
       clock path).
     - sign-off setup and hold at the top, with the common clock path of
       the worst paths quoted from the timing report (runs/top_clock_tree.rst
       for the trial builds)
   * - DR-30
     - A trunk tapped along its way from the north pin reaches the register
       band about 1,600 um and five repeaters after the port band, so near
       and far taps differ by 0.5 to 0.8 ns, which either the port
       registers' paths or many delay buffers must take.
     - medium
     - Closed on the release build. The pin buffer feeds one centre point
       and three branches (doc/spec.rst, Clock trees); sign-off's port
       register skew is 0.186 ns in the partition against 0.295 ns in
       release 1.1.
     - own insertion measure per band at the CTS stage (run W20) and on the
       extracted design, and sign-off's port register skew
   * - DR-31
     - The outline was set for release 1.1's routed cells at 53%, and every
       1,000 um2 removed lowers utilization by 0.073 points. Taking out
       about 30,000 um2 of clock buffers gives about 50.5%, outside the own
       check's band.
     - medium
     - Closed on the release build: the partition is 1100.16 x 1723.68 um
       at 52.83%, and the top 4558.08 x 2181.06 um (2.090:1, 9,941,446 um2)
       with 39.36 um channels; its spine grew to 434.70 um because a 400 um
       spine gave 2.12:1, outside the own aspect check.
     - own utilization, aspect and channel checks and sign-off's goals on
       the release build
   * - DR-32
     - sg13g2_slgcp_1 is the only gate size. At the centroid of 1,066 sinks,
       driving eight buffers and their wire, it gives 0.4 to 0.9 ns of slew
       at slow, and a leaf of eight clock pins needs more than a size-1
       driver.
     - low
     - Closed on the release build. Every gate drives one buffer beside it,
       and leaves are sized for 120 ps at slow. The gates' clock pins see at
       most 0.126 ns at slow in the partition and 0.130 ns at the top;
       sign-off's electrical check passes, and its clocks check reads
       127.24 ps (partition) and 99.37 ps (top) at typical.
     - sign-off's electrical check at slow and its clocks check at typical
       on the release build

The specification's section on the new trees was then reviewed afresh
against the requirements and the plan alone. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-33
     - The lanes' gates clock registers in three bands, their trees are the
       latest, and the plan asks for gate copies per band in that case. The
       40 registers of lane 0's accumulator in the register band lie about
       1,450 um from the gate around `u_mem1`, and the gate balance shifts a
       whole tree but cannot take the skew inside it.
     - high
     - Closed without copies. The lanes' trees spread up to 0.575 ns at slow
       (g_lane[0].u_accum, 2.166 to 2.741 ns), but the partition meets setup
       with +0.339 ns and hold with +0.032 ns at sign-off, and its port skew
       is 0.186 ns, so no copy went into the RTL.
     - partition setup and hold after the ECO rounds and at sign-off, and
       the own insertion measure per tree
   * - DR-34
     - Where a branch splits, one repeater drives two or three stretches: the
       partition's centre buffer drives 476 + 640 + 640 um, about 0.19 ns of
       slew at slow. Sign-off's clocks check reads register clock pins only.
     - high
     - Open. The clock breakdown reads the slew at every clock input. On the
       release build 86 of 936 tree buffer inputs in the partition pass
       0.15 ns at slow (worst 0.366 ns, at a lane accumulator's branch) and
       80 of 842 at the top (worst 0.376 ns, clk_core_boundary_leaf0/A).
       No gate or macro clock pin does; 2 partition register clock pins do,
       at 0.168 ns. Not fixed in this release. On release 1.3's build (run
       R20, runs/release_1_3.rst) the partition is unchanged and the top
       has 50 of 837 over 0.15 ns, the worst 0.529 ns at the same pin.
     - slew report at every clock-tree input pin at slow and typical on
       the extracted partition and top
   * - DR-35
     - The slews in the spacing derivation did not follow from the
       specification's own inputs: a 640 um stretch gives about 0.09 ns at
       slow, not 0.11 ns at typical, and 150 ps at slow is reached near
       1 mm.
     - medium
     - Closed in the specification, which now gives those figures.
     - extracted delay and slew per trunk stretch
   * - DR-36
     - The planned tap delays were not derived from the stretch model, the
       trunk's length was not stated, and the port band's tap lies at the
       east end of the band, about 900 um from the west port registers.
     - medium
     - Partly closed. The trunk (about 1,370 um) is stated, and the tap
       delays are the CTS stage's estimate of run W20. The port band's tap
       stands at the centre of its loads, which are mostly gates in the east
       side channel. The west port registers hang on `clk_core_ports`, whose
       root is balanced to the gated port registers.
     - CTS arrival at each tap, and the port registers' spread in the trim
       stage's report
   * - DR-37
     - Unequal branches change the plan, and the balance takes up to
       0.76 ns of spread with sg13g2_buf_4, up to 7 cells on the shallowest
       gates, not only the residue.
     - medium
     - Open. The specification gives the reason for the unequal branches.
       The release build has 86 delay and balance buffers in the partition
       (61 sg13g2_buf_4, 25 sg13g2_buf_8), against 110 delay buffers in
       release 1.1. Smaller balance cells were not tried.
     - CTS stage's balance log and the breakdown's driver table
   * - DR-38
     - Fast figures were missing, and the top's fast insertion, about
       1.9 + 1.07 ns, leaves little room under 2.0 ns.
     - medium
     - Closed in the specification, which now gives slow and fast figures
       and the corner at which the shared delay is sized.
     - own insertion measure at slow and fast on both extracted levels
   * - DR-39
     - Leaves are sized for 150 ps at typical. An sg13g2_buf_4 leaf at
       90 fF gives 0.16 ns at slow, and no check reads buffer, gate or macro
       clock pins.
     - medium
     - Partly closed. The leaves are sized for 120 ps at slow. On the
       release build 2 of 5,383 partition register clock pins pass 0.15 ns
       at slow (0.168 ns, g_lane[1].slot_bits), none at fast, and sign-off's
       clocks check reads 127.24 ps at typical against 150 ps; at the top no
       register clock pin passes 0.134 ns at slow (``make clock-breakdown``'s
       slew table, runs/clock_breakdown_release_1_2_*.txt).
     - the slew report of DR-34
   * - DR-40
     - The ungated roots' place in the tree was unclear, and `clk_core_regs`
       spans every band.
     - low
     - Closed in the specification. The macro clock rule stands as before
       (a macro's clock no later than its `rd_word` registers).
     - macro clock against `rd_word` arrival in the flat timing, and the
       SRAM read path at sign-off
   * - DR-41
     - The outline, the release 1.1 driver count and the top's power method
       were not carried through: about 30,000 um2 less clock area puts
       utilization near 50.4%.
     - low
     - Closed on the release build: utilization 52.83%, and sign-off power
       63.13 mW (partition) and 260.76 mW (top), clock groups 10.827 and
       5.237 mW.
     - own utilization check on the release build, sign-off power at both
       levels

Status
------

The bench runs named above are in tests/cases. CI runs them through
sign-off's bench check, which passed on the last landing. The flow and
sign-off runs are recorded in runs/ as they are made.
