RTL freeze
==========

The RTL of both levels is frozen at the state of commit 3fe886a, the last
commit that touched ``rtl/``. Every later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, written in this folder.

What the freeze rests on
------------------------

The reports of the first full pass called for no further RTL change:

- The partition's placed and clock tree timing closes with the RTL of
  3fe886a (runs/strip_engine_route.rst). The remaining misses are in the
  floorplan, the clock tree and routing, not in logic depth.
- The register stage for u_mem2's read word at the channel mouth, which the
  route record had listed as a possible change, is not needed, because the
  word copies placed at the datapath band's mouth removed the overflow over
  u_mem0.
- The top's worst routed path (cand_merge write pointer to the FIFO data,
  runs/tsf_top_route.rst) is a placement and clock tree matter. Its flow
  estimate met timing.

Cell counts stay above the requirements' estimates (30,053 per engine
against about 18,000, and 5,137 at the top against about 14,000, from
runs/rtl_timing_fixes.rst). The engine count comes from the two angle lanes'
shifters and accumulators and the 96-pixel best and peak stages; no logic
that serves no function was found.

Coverage
--------

Coverage now runs in CI at both levels (``signoff run --only
lock,design,bench,mutants,coverage``). The figures below are from
``signoff run --only coverage`` on the frozen RTL (build/cov, this session's
run), over all twelve runs of the testbench.

============= ========= ========== ==========
Level         Lines     Branches   Limit
============= ========= ========== ==========
strip_engine  100.0%    99.2%      90% each
tsf_top       98.1%     96.9%      90% each
============= ========= ========== ==========

The uncovered items are listed in each run's coverage/uncovered.txt. All of
them are in the BIST logic:

- bist_collar: the checkerboard arm of the background select (pattern[1]),
  which no run asks for at the partition.
- mbist: the mismatch branch (no run plants a macro defect), the wait for the
  host domain to come alive, and the default arm of the state case.
- mbist_portb: the handshake arms taken when a request is withdrawn between
  two steps, the mismatch branch, and the default arm of the state case.

The mismatch branches stay open because the kit's macro model cannot be given
a defect from the testbench (doc/verification.rst).
