First whole sign-off run
========================

The sign-off command ran in full (both modes, SS, TT and FF) on r03, the
routed layout of commit 3f5357a's RTL with the flow of dc70140. The RTL
changed once more after that layout (db5b2b8 refuses unaligned APB accesses),
so the checks that compare the layout with the RTL see that change. The
final RTL was routed as r05 but has not had a whole sign-off run yet.

Results by check, as far as the run had reached when this record was
written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - lock, design, size, placement, grid, lvs, equiv, coverage, macros, bench, power, parasitics, corners
     - pass
     -
   * - structure
     - fail
     - ``unread_input: 2 unread inputs ... apb_paddr[0], apb_paddr[1]`` (read since db5b2b8)
   * - rtl
     - fail
     - ``46 of 10332 registers' next states differ from the RTL: u_regs.apb_pready ...`` (the layout predates db5b2b8)
   * - crossings
     - fail
     - ``other/rst_n: rst_n, preset_n: matches no crossing`` (a shift-mode entry; shift mode is not searched, so the entry is removed)
   * - slack
     - fail
     - ``setup/func/SS: -0.1021 ns, disp_valid[0] to u_lpred.g_bank[6].u_sram.u_macro/addr_in[2]; 621 of 21994 endpoints miss``;
       ``hold/func/FF: -0.011356 ns ... 69 of 21989 endpoints miss``; ``hold/func/TT: -0.003079 ns``
   * - electrical
     - fail
     - ``slew/func/SS: 17 pins over; worst u_head.timer_count[171][0]/CLK 0.365 ns (at most 0.32)``;
       ``port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[12] ...``
   * - ir
     - fail
     - ``drop/VDD: 4.5949 % (at most 3), 32.2 mV at u_array.u_col2_hi.u_macro``; ``drop/VSS: 4.7999 %``

Diagnosis and next fixes, in order of what they gain:

1. The worst setup path is the predictor's bank address, taken straight from
   the dispatch port in cycle 0 and driven across the die to the north-west
   macros: 380 ps of input delay leave too little for the bank select and the
   wire. Placing the predictor under the ``thread`` and ``pc`` pins (they sit
   at the west end of the north edge) and buffering the address at the pins
   is the first fix; registering the address would add a cycle to ROW.
2. The clock tree's skew and leaf slew also give the clock-pin slew misses and
   most hold repair; see the clock report of r01 to r05.
3. The IR drop peaks in the middle of the array field, which is fed only over
   the M9 pins at the block's edge and by M5 straps through via stacks; more
   M8/M9 straps over the field, or narrower spacing there, is the fix.
4. Each scan chain's output needs a buffer before its port.

Still running when this record was written: gatesim, mutants, clocks, sdc,
constrained, exceptions, routing, drc, goals and record. Their results are
not part of this record.
