model-1
=======

``make model`` ran both protocol models with rumur on four threads, each compiled with ``-O2 -mcx16`` and cut off after 300 s. Both finished with no error and reached every cover point.

From ``build/model/cpb_messages.log`` and ``build/model/cpb_ledger_pipe.log``::

  No error found.
  9268847 states, 35451434 rules fired in 163s.
  No error found.
  1042736 states, 4788277 rules fired in 87s.

Earlier versions of the rules failed, and each counterexample changed the interface and became a testbench case. The chapter on the protocol models describes them in full.

.. list-table:: Counterexamples of earlier versions
   :header-rows: 1

   * - model
     - failure
     - fix
   * - messages
     - assertion "flit committed out of the adapter's order"
     - compare with ``expected`` + 1 only while the previous flit matched
   * - messages
     - liveness "every stored flit is delivered and its credit returned" violated
     - the previous flit must also hold a slot and not be dropped already
   * - messages
     - assertion "a good flit found no free slot of its kind"
     - release a dropped flit's slot on the verdict that drops it
   * - messages
     - invariant "ring pointers are ordered" failed
     - a replay resumes from the oldest flit not acknowledged when the read ends
   * - ledger pipeline
     - assertion "ACK to credit latency over 3 + 2 per waiting free"
     - a replay lasts until beat 3 of the last copy that it resends has left

.. list-table:: Runs of the message model
   :header-rows: 1

   * - version
     - states
     - time
     - result
   * - links two deep, no limit on errors
     - over 82 million
     - over 15 minutes
     - stopped, not finished
   * - links one deep, two errors in a run
     - 9,268,847
     - 163 s
     - no error

The wide port of the ledger pipeline model took 520 s with one far error, so it runs without errors and the narrow port carries them. What each model leaves out is listed in its chapter: beats and cycle timing in the message model, resets, the counters, the configuration fetch and the 16-entry ring in the pipeline model, and more than two errors in either.
