==========================================
Run 25: memory BIST on the routed netlist
==========================================

``make check-mbist-netlist`` simulates every MBIST group through the TAP and the TDR on the routed netlist, with
Icarus Verilog, the kit's cell and SRAM models and an SDF that OpenROAD writes from the routed database at the slow
and the fast corner. It was run on run 25's final netlist (commit ce6faab's final stage). The sign-off SPEF on disk
then belonged to the database before the net renaming, so the parasitics for the SDF were extracted by the check
itself with the kit's rules, and the make target as committed reads sign-off's SPEF of the same database instead.

The testbench prints one line per group. The lines were the same at both corners.

::

   GROUP 0 done 1 refused 0 tested 0 fail 000000000000000 cycles 10260 stretches 1 polls 42
   GROUP 1 done 1 refused 0 tested 1 fail 000000000000000 cycles 10260 stretches 1 polls 42
   GROUP 2 done 1 refused 0 tested 2 fail 000000000000000 cycles 10260 stretches 1 polls 42
   GROUP 3 done 1 refused 0 tested 3 fail 000000000000000 cycles 5140 stretches 1 polls 22

``cycles`` is the stretch with ``s_tile_tready`` low, which must be the March length (10,240 or 5,120 cycles) plus
at most 32. The stuck bit of the RTL fault (flow bank 2, ``A_DOUT[16]`` held at 1) was planted in a copy of that
macro's model, and ``make check-mbist-netlist-fault`` found it:

::

   slow: GROUP 0 done 1 refused 0 tested 0 fail 000000010000000 cycles 10260 stretches 1 polls 42
   slow: fail bit 7, flow bank 2 (u_memories.u_flow_2.u_macro)
   FAIL: slow: group 0: fail bit 7 is 1, flow bank 2

.. table:: Runs of the netlist MBIST check

   ===========================  ==========  ======  ========
   Netlist                      Delays      Result  Run time
   ===========================  ==========  ======  ========
   run 25 final                 slow SDF    pass    1,257 s
   run 25 final                 fast SDF    pass    1,406 s
   run 25 final, stuck bit      slow SDF    fail    989 s
   run 25 final                 slow SDF    fail    -
   four-lane final (run 19)     zero delay  fail    -
   ===========================  ==========  ======  ========

The second failing run had flow bank 2's read delay set to 9 ns in the SDF, to show that the delays reach the
simulation. What the SDF leaves out is listed here. Icarus evaluates no timing check, so a setup or hold miss shows only if it
corrupts data. The kit's Liberty has no arc from ``A_BIST_CLK`` to ``A_DOUT``, so the BIST read takes the functional
read's delay. A macro data bus takes its fastest bit's delay, and each bit's difference goes onto its wire. Wire
delays under 5 ps are dropped. The four-lane netlist fails because its group 2 runs 256 words and it refuses group 3.
