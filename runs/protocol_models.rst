Protocol models
===============

``make model`` ran both Murphi models with rumur on 4 threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - flc_messages
     - 610,032
     - 112 s
     - pass
   * - flc_pipeline
     - 3,166,954
     - 92 s
     - pass

The shard RTL was written while the models were being built, so the models checked
rules that the RTL already had, and one finding changed it. The pipeline model with
the RTL's first write rule (``WRITE_IGNORES_REPROBE=true WRITE_WAITS_FOR_STALE=true``)
stops at once::

    flc_pipeline: FAIL, Assertion failed: ...: re-probe is stale, 130028 states, 0 s

An engine write that lands between a re-probe's read and its compare makes the
re-probe stale, and it misses again. We added the rule to the shard (no engine write
while a re-probe is in its window, ``s1_reprobe`` and ``s2_reprobe`` in
``flc_shard.sv``), and the shard bench still passes all seven runs with 957 lookups
per 1000 cycles. The other counterexamples (walk revisit, a command held behind a
drain, writes held for every lookup, writes while the queue is not empty) confirmed
rules already in the RTL; doc/protocol_models.rst gives each one.

Not modelled: clock timing of the crossing, versions (a stale flag stands in), more
than one lookup in the message model, resets and the AHB side.
