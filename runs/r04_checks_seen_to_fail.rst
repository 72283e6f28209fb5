Project checks on bad inputs
============================

Each check that the project writes was run once on a deliberately bad input
and seen to fail, then run again on the good input and seen to pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/check_floorplan.tcl``
     - a copy of the placed slice's DEF with ``u_payload.u_low.u_macro``
       turned from MY to R0
     - ``FAIL *u_payload* upright with pins outward: R0 R0``, 22 passed, 1
       failed, non-zero exit
   * - ``model/make_cases.py --check``
     - one digit changed in ``edges.port3.hex``; ``scissor.counters.hex``
       removed
     - ``differs edges.port3.hex`` and ``missing``, exit 1 each
   * - ``model/kingfisher_model.py --self-test``
     - one expected hex digit changed; three faults planted in the model
       (flush counted over full, truncation in place of the floor, tiles
       sorted column first)
     - ``FAIL state windows port 0``, exit 1, and a failure for each fault
   * - Testbench, every check
     - a behavioural stand-in of the design with 39 switchable faults (held,
       dropped, extra and missing records, wrong slice, kind 3, credit pool
       above and below 12, valid or credit high in reset, X on control
       outputs, AHB response, counters, torn or reset snapshot, false
       request on a reset, lost first write after ``hresetn``, stale record
       after a core reset, and others), and corrupted or missing case files
     - every fault ended in ``BENCH FAIL`` with its own message
   * - Testbench figures
     - the real ``tile_scanner`` changed to lose one cycle per tile
     - release_pct 63.19, accept_pct 90.13 and state_close_pct 50.84, all
       below their bars
   * - Equivalence of the slice's netlist
     - one AND2 changed to an OR2 in the synthesized netlist
     - not equivalent, exit 1, in 37 s
   * - ``check-unknown``
     - a copy of the RTL whose east stage leaves ``held_valid`` without reset
     - ``rastN_valid`` unknown at 11.76 ns
   * - ``check-latency``
     - copies of the RTL with three more registers on the insertion path, and
       with one more on the release path
     - 10 cycles to insertion, and 11 from pick to the east edge, both over
       their bounds (one more insertion register gives 8 and passes, as the
       plan allows)
   * - ``check-scan-bin_slice``
     - a chain map with one polarity flipped; a netlist with two scan flops
       swapped; a netlist with one scan input left open
     - a wrong bit at that flop, wrong bits at both places, unknown bits
   * - ``check-slvt``
     - a slice DEF with 40% of its RVT cells renamed to SLVT
     - 38.02% in the slice, over 35%
   * - ``check-outline``
     - a top DEF with ``u_slice2`` moved 2 um east
     - a channel of 13.97 um, over 12
   * - ``check-ir-split``
     - a slice report with the VDD drop raised to 0.957%; a top report
       without the IR check
     - over the slice's share; no figure, so a failure
   * - ``flat-timing``
     - the first routed top, which misses hold at FF by 2.2 ps inside an east
       stage
     - a failure at FF

Three guards of the testbench were not seen to fail on their own: the STATUS
value of 4 during a core reset, the guard that no snapshot is busy before an
``hresetn``, and ``ACCEPTED`` falling across an ``hresetn``. The last is
caught earlier by the bounds on the snapshot.
