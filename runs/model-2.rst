model-2
=======

``make model`` ran both protocol models again for release 1.1, with rumur 2025.02.02 from Debian's package, on four threads, each compiled with ``-O2 -mcx16`` and cut off after 300 s. The models are those of model-1, since the change of release 1.1 acts only in the configuration fetch (chapter on the protocol models). Both finished with no error, reached every cover point and explored the same state spaces as in model-1.

From ``build/model/cpb_messages.log`` and ``build/model/cpb_ledger_pipe.log``::

  No error found.
  9268847 states, 35451434 rules fired in 175s.
  No error found.
  1042736 states, 4788277 rules fired in 89s.
