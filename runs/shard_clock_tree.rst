Shard clock tree, first run
===========================

The first clock tree of the placed shard (run S6, ``make LEVEL=flc_shard cts``) was
built with M5 clock wiring, a BUFx12 root and BUFx4 to BUFx12 LVT branches, then the
SDC was read again with the tree built, and setup and hold were repaired at SS and FF.
Each SRAM clock pin is the only load of its own ICGx4, so the tree builder balances
the gate with the SRAM behind it and the SRAMs stay inside the flops' spread::

    clock tree: 751 buffers and 17 delay buffers
    hold repair: 2036 buffers (margin 6 ps, slow and fast corners)
    insertion max 339.9 ps, min 249.9 ps (limit 250 ps, block limit 600 ps)
    skew 56.4 ps (limit 100 ps)
    setup WNS -55.1 ps, TNS -158.8 ps (SS)
    hold WNS -1.8 ps, TNS -7.4 ps (FF, session of its own)

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - SRAMs against flops
     - Skew (ps)
     - Hold buffers
   * - taken off for the tree and hung back on it
     - about 47 ps early
     - 102.9
     - 3,468
   * - left on their own ICGx4
     - inside the flops' spread
     - 56.4
     - 2,036

Diagnosis:

- Insertion misses the shard's 250 ps share by 90 ps. The latest flops sit behind
  ICGx1 gates that feed 128 to 169 flops (the re-probe queue and stash banks), with
  about three buffer levels before the gate and two or three after it. Stronger
  buffers, clustering and balancing options gave 321 to 373 ps.
- The four setup misses are the enables of the re-probe queue's clock gates, which
  the tree clocks 140 to 190 ps ahead of the flops that launch the enable from
  ``s0_valid``. This needs a registered enable in the RTL.
- FF hold misses by 1.8 ps on request-port registers in the one-corner session,
  which matches sign-off; the two-corner build session saw them at +6 ps.

Next: split the large gated banks so that no ICGx1 drives more than about 64 flops
and register the re-probe gate enables, then build the tree again. Nothing here is
routed or extracted, and sign-off's clocks check has not run.
