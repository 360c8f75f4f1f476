Top bench: resets alone
=======================

The first run of the top bench on the complete RTL passed nine of its eleven runs.
``core_reset`` and ``fabric_reset`` failed::

    CHECK FAILED: result taken 2 cycles after rst_n fell, before the clear is done
    CHECK FAILED: OKAY at 000 after 6 wait states, ending 9 cycles after hresetn rose

Diagnosis:

- The synchronized ``rst_n`` reset the core logic and closed the lookup ports at the
  same edge, the third ``clk`` edge that samples ``rst_n`` low. A key or result
  handshake at that edge was taken by logic that was being reset.
- After ``hresetn`` the slave held every transfer until the reset handshake with the
  core had ended, longer than the interface allowed, and its wait-state logic was
  not held in reset, so ``hreadyout`` fell while ``hresetn`` was still low when a
  master drove the bus during the reset.
- Assertions of the top fired at time 0 when the flops started random.

Fix: the synchronized ``rst_n`` now closes only ``key_ready``, ``wc_ready`` and
``res_valid``, and one more register resets the rest of the core an edge later. The
slave answers OKAY at once while its side is in reset, and only ``CMD_GO`` and
``CMD_INFO`` reads wait for the handshake afterwards. The interface states the
windows, derived with one extra edge per synchronizer: ports may transfer at
``clk`` edges 1 to 3 of ``rst_n`` low, and a held transfer ends within 9 ``hclk``
plus 5 ``clk`` periods after ``hresetn`` rises (the 11th ``hclk`` edge at the nominal
clocks). The bench's constants were set from that text. Every top assertion now
holds only once its module has seen a reset.

.. list-table::
   :header-rows: 1

   * - Top bench
     - Runs passed
     - lookups per 1000 cycles
     - latency
   * - before
     - 9 of 11
     - 957.6
     - 10
   * - after
     - 11 of 11
     - 957.6
     - 10

Not checked here: gate-level runs, and a one-cycle ``hresetn`` pulse followed by a read
in the very next cycle, which returns the value from before the reset (the interface
says so).
