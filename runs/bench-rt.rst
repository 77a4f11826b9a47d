bench-rt
========

The testbench was run on the RTL at the far round trips that the specification derives as the limits of full rate, and one cycle beyond each, so that the limits are seen from both sides. The runs used the committed RTL and testbench, built with Verilator, and took the default seed.

.. list-table:: Cycles per flit at the slowest port
   :header-rows: 1

   * - run
     - round trip (CK_ROOT cycles)
     - cycles per flit
     - result
   * - ``workload``
     - 204
     - 16.00
     - pass
   * - ``workload``
     - 205
     - 16.27
     - fails, as expected
   * - ``long_rt``
     - 220
     - 17.03
     - pass, the rate falls
   * - ``single_vc``
     - 156
     - 16.00
     - pass
   * - ``single_vc``
     - 157
     - 16.30
     - fails, as expected

With ``+trace=0`` the workload run at 204 prints the loop of one credit on port 0. Flit 0 has its header at edge 129 and its last beat at 144, beat 0 leaves on the PCS stream at 165 and beat 3 at 177, the ``ACK`` is sampled at 381 and its credit is launched at 384, and flit 16 starts on that credit at 385::

  trace port 0 edge 177: far side takes link flit 0
  trace port 0 edge 381: word ack 1 0 nak 0 0 check 1, head 0 next new 13 in flight 1
  trace port 0 edge 384: credit channel 0 reserved
  trace port 0 edge 400: die flit seq 16 vc 0 reserved header 385 early,      matched with slot committed, expected 16

The loop is 256 cycles, of which 204 are the far round trip and 52 the block and the die adapter. These are the figures of the credit loop in the specification. ``ack_credit_cycles`` was 3 in every workload run. The runs cover ``NUM_VC`` = 4 only, and the limits for other values are derived.
