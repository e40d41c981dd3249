bench-4: counter reads in traffic and the default registers after a csr reset
=============================================================================

Two one-line copies of the RTL, each shown below, fail one bench run each,
by the checks listed here. The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Copy (``tests/cases/bench/``)
     - Change
     - What it does at the ports
   * - ``counter_read_stale.patch``
     - ``rtl/counters.sv``: the condition that loads the counter read
       registers is inverted, ``if (!(read_request && !read_captured &&
       !read_done))``
     - The read registers load on every clocked edge except the first edge
       of a read. The first capture of a read therefore passes on the value
       loaded before the read: the counter of the previous read's address,
       as it stood when the counter clock last ran. A second capture one
       core cycle later gives the right value.
   * - ``default_onu_reset_ones.patch``
     - ``rtl/csr_regs.sv``: ``default_onu[port] <= '1`` in the csr reset
     - ``PORT_DEFAULT_ONU`` reads 0x3FF after a reset, against a reset
       value of 0 in the interface specification (Registers).

Added checks
------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 36 32

   * - Run
     - Phase
     - Drives
     - Checks
   * - mix
     - ``counter_reads_in_traffic``, at the start of the traffic that
       follows the register map checks
     - Two rounds over the 16 ports, reading counter 0 and then counter 1
       of each port, 64 reads, while every port but 4 and 13 is pulled.
       Each read therefore follows a read of another counter.
     - Each read answers OKAY. The value lies between two counts from the
       model. The low count is the model's count 4 core edges before the
       edge that took the read address: a counter moves within 3 core
       cycles of the word that carries its event (interface specification,
       Counters). The high count is the model's count when the data
       returns. For counter 1 the high count adds the bytes that the model
       has received but not yet parsed, because the block counts payload
       bytes word by word and the model counts a fragment once it holds the
       whole fragment.
   * - csr_reset
     - set-up and the reads after the lone csr reset
     - Before the reset, ``PORT_DEFAULT_ONU`` of every port is written with
       0x155 XOR the port number, beside the ``PORT_DEFAULT_ID`` writes that
       were already there.
     - After the reset, ``PORT_DEFAULT_ID`` and ``PORT_DEFAULT_ONU`` of all
       16 ports read 0.

The bench keeps the model's frame and byte counts of each port for the last
64 core edges, taken on the falling edge of ``core_clk``. A read whose
address edge has left the history fails with a message of its own. No
traffic, draw or timing of the mix run changes: on seed 1 its log is the
same as before line for line, apart from the new line ``mix run: 64 counter
reads in traffic, 18 of them while their counter moved``. The new writes and
reads of the csr_reset run move its later phases by about 60 core cycles.
The workload run, whose activity sign-off uses for power, is not touched.

Results
-------

The bench was built with Verilator 5.046, with the sign-off bench's options,
in a folder outside the work tree. Each RTL copy is the work tree's RTL with
the copy's patch applied. All 12 runs were made on seed 1.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - RTL
     - Runs passed
     - First message of the failing run
   * - as committed
     - 12 of 12
     -
   * - ``counter_read_stale``
     - 11 of 12, mix fails
     - ``counter 0 of port 12 read in traffic gave 40, expected 0 to 0``
   * - ``default_onu_reset_ones``
     - 11 of 12, csr_reset fails
     - ``read of 0104 gave 000003ff, expected 00000000``

The mix run on the committed RTL also passed on seeds 2 to 8. On seeds 1 to
8, 18 to 20 of the 64 reads met a counter that moved between the two counts.
On the bench of f1a02f2, which lacks the two checks, both copies pass all
12 runs on seed 1.

Why the end-of-run counter check misses the stale read
------------------------------------------------------

Every run reads all counters after the traffic has drained, so the counter
clock region is closed when each read arrives. On a closed region, the
first clocked edge of a read comes two core cycles after the request. With
the copy, ``read_done`` rises one core cycle before the right value reaches
``read_data``, and the value arrives on the ``core_clk`` edge on which
``csr_clk`` samples ``read_done``. In RTL simulation ``csr_clk`` is
``core_clk`` divided by a register inside the block, so its edge comes a
delta cycle after the ``core_clk`` edge. The csr registers therefore take
the value that the core registers load on that same edge, and the read
returns the right count. This was seen in a simulation of the copy with
the read signals printed on every clocked edge of the counters.

In the hardware the csr registers take, on that edge, the values from
before it: the hold check of a ``core_clk`` to ``csr_clk`` path is made on
the shared edge, so a value launched on it arrives after the csr registers
have sampled (route-34 has 740 hold buffers on these paths). This
follows from the constraints and was not simulated. So on the hardware the
copy would return the stale value on a quiet read too. The new check
catches the copy only on reads that arrive while the counter region is
open. Then the first clocked edge of the read comes one core cycle earlier,
and the stale value is still in ``read_data`` at the ``csr_clk`` edge.

Weakness listed
---------------

In RTL simulation, every ``core_clk`` to ``csr_clk`` path delivers the value
of the same ``core_clk`` edge, one core cycle earlier than the hardware does
on an edge shared by both clocks. A fault that changes a core-side signal
read by the csr logic for one core cycle ending on such an edge is not
seen by the RTL bench. The bench was not changed to model this, and no
gate-level run with timing was made for these copies.
