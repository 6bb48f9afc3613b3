Gate-level checks
=================

Every flip-flop of ``mesite_dbe`` is a scan flop. The flow swaps each plain
flop for its ``SDFH`` twin after the floorplan and, after global placement,
stitches the flops by location into eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``ring_clk``. An ASAP7 scan flop has only a ``QN`` output, so each stage
inverts, and the stitching adds no lock-up latch. ``scan_en`` drives the
``SE`` pin of every scan flop and of every clock gate, so the gates pass the
clock while the chains shift.

In shift mode ``test_mode`` and ``scan_en`` are both 1 and both clocks run
at 100 MHz. ``test_mode`` bypasses the two reset synchronizers, so the
reset of each domain follows its pin directly, and the tester holds
``rst_n`` and ``ring_rst_n`` high while it shifts.

Two scripts check the final netlist for what the ``signoff`` command does
not judge: a scan shift simulation through every chain, and a four-state
simulation of reset. Both read a flat netlist written by OpenROAD's
``write_verilog`` and simulate it with Icarus Verilog.

Running the checks
------------------

The flow writes the final netlist as ``build/flow/final.v``, without
physical cells. For another database, write the netlist the same way in
OpenROAD:

.. code-block:: tcl

   read_db build/flow/cts.odb
   write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/gate/cts.v

Then run each script on the netlist:

.. code-block:: console

   $ python3 scripts/scan_shift.py build/flow/final.v --work build/gate/scan
   $ python3 scripts/reset_xcheck.py build/flow/final.v --work build/gate/reset

Each script prints its progress and a table, and exits with 0 only on a
pass. The testbenches, the simulation copy of the netlist and the logs
(``compile.log``, ``simulation.log``) go to the ``--work`` folder. The
scripts need ``iverilog`` and ``vvp`` on the path, the kit's behavioural
cell models under ``$FLOW_HOME/platforms/asap7/verilog/stdcell``, and the
SRAM models in ``tb/models``. A missing tool or model, a netlist line that
cannot be parsed, a crash or a time-out (``--timeout``, in seconds) is a
failure.

Simulation setup
----------------

The kit ships its behavioural models for RVT cells only, so the scripts
map every LVT and SLVT cell of the netlist to its RVT twin in a simulation
copy. The twins have the same function. The models carry no delays, so the
copy gives every flop output a delay of 20 ps. Without it, a flop behind a
clock gate or a clock buffer, which receives its edge a few delta cycles
late, captures the new value of its neighbour. On the netlist after clock
tree synthesis, a shift run without the delay gives mismatches on about
half of the bits of chains 0 to 6.

The checks use Icarus Verilog. The kit's sequential cells are built from
user-defined primitive tables, which Verilator does not support, and only
a four-state simulator shows an unknown on a port. Verilator reads the
netlist itself, escaped names included, when the cells are given as
port-only stubs.

Scan shift check
----------------

``scripts/scan_shift.py`` first traces each chain from ``scan_in[i]``
through the ``SI`` and ``QN`` pins of its scan flops, passing buffers and
inverters, to ``scan_out[i]``. For every chain it counts the flops and the
inversions, the latter being one for each flop plus one for each inverter
between flops. It fails on any of the following:

* a chain that breaks, forks, loops, or reaches another chain's port;
* a flop or latch that is on no chain, or that two chains reach;
* a chain with flops on both clocks, or a flop whose clock pin does not
  trace back through buffers, inverters and clock gates to ``clk`` or
  ``ring_clk``;
* a chain whose last flop is a synchronizer's first stage (an instance
  name matching ``*sync*stage1*``, as in ``dbe_sync`` inside
  ``dbe_reset_sync`` and ``dbe_cdc``);
* a net on a chain with more than one driver;
* a scan flop whose ``SE`` is not driven from ``scan_en``, or a clock gate
  whose ``SE`` is not driven from ``scan_en`` or ``test_mode``.

When every chain traces to its own ``scan_out`` on one clock, the script
writes a testbench and simulates all chains at once. It holds shift mode
with both resets high, runs ``clk`` and ``ring_clk`` at 100 MHz with
``ring_clk`` 3 ns behind, and drives each chain from its own clock. For a
chain of length L it shifts in a random pattern of L + 64 bits, one bit
half a cycle before each rising edge, and then L further bits. Bit k must
appear on ``scan_out`` after edge k + L - 1, inverted when the chain's
inversion count is odd. The first L samples are the chain's unknown start
state and are not judged. Every one of the L + 64 pattern bits is compared.

The check passes when the trace finds no fault and every chain shows no
mismatch and no unknown bit. The table lists each chain's clock, length,
inversions, polarity, mismatches, unknown bits and result.

Reset check
-----------

``scripts/reset_xcheck.py`` simulates the netlist from power-up with every
flop and SRAM word unknown. Both clocks run at their functional periods
(0.943 ns and 5.0 ns) and the inputs stay idle:

=====================================================  =====
Input                                                  Value
=====================================================  =====
``pix_in_valid``, ``traj_valid``, ``ring_in_valid``    0
``pix_in_data``, ``traj_data``, ``ring_in_data``       0
``pix_out_ready``                                      0
``test_mode``, ``scan_en``, ``scan_in``                0
=====================================================  =====

Both resets are asserted at time 0 and each is released between clock
edges after the minimum length given in *Mesite-DBE interface*, section
*Resets*. The run continues for 256 ``clk`` cycles after the later release.
Every output is sampled at each falling edge of ``clk``.

=====================  ==============  ========  ===================================
Output                 Judged from     Judged    Reason
=====================  ==============  ========  ===================================
``pix_in_ready``       ``rst_n``       yes       handshake
``traj_ready``         ``rst_n``       yes       handshake
``pix_out_valid``      ``rst_n``       yes       handshake
``ring_out_valid``     ``ring_rst_n``  yes       handshake
``pix_out_data``       ``rst_n``       no        SRAM read data, meaningful only
                                                 while ``pix_out_valid`` is high
``ring_out_data``      ``ring_rst_n``  no        meaningful only while
                                                 ``ring_out_valid`` is high
``scan_out``           ``rst_n``       no        last flop of each chain, which
                                                 is read only in shift mode
=====================  ==============  ========  ===================================

The kit's SRAM model drives unknown read data on every cycle without an
access, so the data outputs may stay unknown after reset, which is why
they are reported and not judged. The check passes when every control
output is a port of the netlist and is 0 or 1 in every sample from its
reset's release to the end of the run. The table gives each output's value
at release and at the end, the number of unknown samples after release and
the time of the last unknown sample.

Tests of the checks
-------------------

``tests/cases/test_gate_checks.py`` runs both scripts on small hand-made
netlists in ``tests/cases/gate`` and takes a few seconds.

==========================  ===================================================  ======
Netlist                     Content                                              Result
==========================  ===================================================  ======
``scan_good.v``             a 3-flop chain on ``clk`` through a clock gate and   pass
                            an inverter, a 2-flop chain on ``ring_clk``
``scan_broken.v``           ``SI`` of the second flop on a functional net        fail
``scan_unchained.v``        an extra flop with ``SI`` tied low                   fail
``scan_domains.v``          the third flop of chain 0 on ``ring_clk``            fail
``scan_sync_end.v``         chain 1 ending on ``u_sync.stage1``                  fail
``scan_double_driver.v``    a tie buffer also driving ``scan_out[0]``            fail
``scan_falling_edge.v``     a falling-edge scan flop inside chain 0, which       fail
                            traces cleanly and fails only in simulation
``reset_good.v``            control outputs from flops cleared by synchronized   pass
                            resets
``reset_no_reset.v``        ``pix_out_valid`` from a flop without reset          fail
==========================  ===================================================  ======

Results before routing
----------------------

The routed database does not exist yet. Both checks were run on the
netlist written from the placed database, with chains stitched and ideal
clocks, and on the one written after clock tree synthesis.

The scan check fails on both netlists. Each ``scan_out`` bit has two
drivers, the output buffer of its chain and a ``BUFx2`` fed by a
``TIELOx1``. The stitching step takes the port off its net but leaves that
buffer on a net that keeps the port's name, and ``write_verilog`` then
connects the buffer to the port. In simulation about half of the bits
leaving each chain are unknown. With those 16 cells removed from a copy of
each database, every chain passes:

=====  ============  ======  ==========  ========  ======
Chain  Clock         Length  Inversions  Polarity  Result
=====  ============  ======  ==========  ========  ======
0      ``clk``       1,654   1,654       true      pass
1      ``clk``       1,654   1,654       true      pass
2      ``clk``       1,654   1,654       true      pass
3      ``clk``       1,653   1,653       inverted  pass
4      ``clk``       1,653   1,653       inverted  pass
5      ``clk``       1,653   1,653       inverted  pass
6      ``clk``       1,653   1,653       inverted  pass
7      ``ring_clk``  442     442         true      pass
=====  ============  ======  ==========  ========  ======

All 12,016 scan flops are on a chain, no link has an inverter, and no
chain ends on a synchronizer. The shift simulation takes about 7.5 minutes
on either netlist (3,372 cycles of ``clk``).

The reset check passes on both netlists. ``pix_in_ready``,
``traj_ready``, ``pix_out_valid`` and ``ring_out_valid`` are known long
before release (the last unknown sample is at 0.9 ns for the core outputs
and 1.9 ns for ``ring_out_valid``), and are 0 from release to the end of
the run.
``ring_out_data`` is 0 and ``pix_out_data`` and ``scan_out`` are unknown
throughout. The run takes 25 seconds, most of it reading and compiling
the netlist.

Not checked
-----------

* Capture cycles and test patterns. The checks cover shifting and reset
  only.
* Shift timing. Setup and hold at 100 MHz belong to the shift mode of
  sign-off timing, and the simulation has no delays beyond the 20 ps on
  flop outputs.
* Resets alone, in mid-traffic or from a random state. The top-level
  testbench covers them on the RTL, and the ``signoff`` command runs it on
  the netlists.
