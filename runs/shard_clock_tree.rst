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

Second and third runs
---------------------

Two RTL changes went in before the next tree (runs S7 and S8). Each gate clocks at most
64 flops, so the 128-bit keys of the stash, the engine's command and write registers
and the 149-bit re-probe entries are split over two or three gates with the same
enable. The re-probe gates open on ``s2_lookup & stale``, an early superset of the push
that leaves out the tag compare. A slot loaded without a push stays free, so nothing
that a port can see changes. Both benches pass all their runs.

With the LVT tree and the RVT gates that synthesis gives (S7), setup came within 5 ps,
but the smaller gated nets still got two buffer levels each and the tree grew deeper::

    clock tree: 673 buffers and 23 delay buffers
    insertion max 367.0 ps, min 261.2 ps
    skew 66.7 ps
    setup WNS -5.3 ps (SS), hold WNS +0.1 ps (SS)

S8 moves the tree buffers and the clock gates to SLVT (``CLOCK_GATE_VT = SL``, 690
tree cells and 82 gates, 4% of the shard)::

    clock tree: 672 buffers and 18 delay buffers (BUFx12_ASAP7_75t_SL root)
    hold repair: 1584 buffers (margin 6 ps, slow and fast corners)
    insertion max 294.0 ps, min 213.3 ps (limit 250 ps, block limit 600 ps)
    skew 51.7 ps (limit 100 ps)
    setup WNS -1.5 ps, TNS -1.8 ps (SS)
    hold WNS +2.1 ps (FF, session of its own)

.. list-table::
   :header-rows: 1

   * - Run
     - Gates and tree
     - Insertion (ps)
     - Skew (ps)
     - SS setup WNS (ps)
     - Hold buffers
   * - S6
     - up to 169 flops a gate, LVT
     - 339.9
     - 56.4
     - -55.1
     - 2,036
   * - S7
     - up to 64 flops a gate, LVT
     - 367.0
     - 66.7
     - -5.3
     - 2,229
   * - S8
     - up to 64 flops a gate, SLVT tree and gates
     - 294.0
     - 51.7
     - -1.5
     - 1,584

The shard still takes 44 ps more than its planned 250 ps share of the 600 ps insertion,
so the top's trunk must stay under about 300 ps. That share is the plan's, and the
specification's bar of 600 ps is judged flat across both levels. S8 goes on to routing.
