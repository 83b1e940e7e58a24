Run 12: power baseline of release 1.0
=====================================

Both revisions were rebuilt from commit 4ba1a79, whose RTL, constraints and
layout scripts are those of release 1.0 (99d55fd), and only the power check
of the sign-off command was run on each final layout
(``signoff run signoff/cpcal.toml --only power``, and the same with
``signoff/cpcal_drop.toml``). The totals equal run 10's: 39.01 mW for the base
and 45.63 mW for the drop, at the typical corner, on each configuration's
workload run. The tables below sum the check's per-instance report
(``power/instances.tsv``) with ``flow/power_table.py``. Flat logic is every
combinational cell that synthesis named without a unit; the clock tree is every
buffer that the tree builder or the flow inserted on a clock net.

The two workloads differ. The base runs ``+test=workload +seed=1`` for 73,201
core cycles, the drop ``+test=workload +seed=1 +drop=outlier`` for 108,899,
with the outlier segments added. Power is the average over each run, so units
that the drop leaves as they are (the correlator bank, the solver, the
memories and the clock tree under them) read higher in the drop because its
run spends a larger share of its cycles accumulating and solving. The figures
of the two revisions therefore cannot be compared as they stand.

Base, run 12 (mW)
-----------------

.. code-block:: text

   unit             registers  clock tree clock gates other logic    memories     leakage     total  flops
   (clock tree)         0.000       7.871       0.000       0.000       0.000       0.001     7.872      0
   (flat logic)         0.000       0.000       0.000       6.720       0.000       0.008     6.727      0
   u_beam               5.898       0.000       0.000       0.000       0.000       0.000     5.898    528
   u_bank               4.438       0.000       0.024       0.000       0.000       0.002     4.464   3089
   u_solver             3.402       0.000       0.003       0.000       0.000       0.002     3.407   2470
   u_resu               1.650       0.000       0.005       0.000       0.000       0.002     1.657   2317
   u_avg                0.373       0.000       0.000       0.000       0.951       0.000     1.324     64
   u_ctx                1.136       0.000       0.000       0.000       0.000       0.000     1.137    197
   u_seq                0.433       0.000       0.000       0.000       0.436       0.000     0.869     78
   u_lag                0.854       0.000       0.000       0.000       0.000       0.000     0.854    163
   u_sample             0.771       0.000       0.000       0.000       0.000       0.000     0.772    120
   u_xcorr0             0.201       0.000       0.000       0.000       0.555       0.000     0.757     32
   u_xcorr1             0.190       0.000       0.000       0.000       0.554       0.000     0.744     32
   u_xcorr2             0.184       0.000       0.000       0.000       0.555       0.000     0.739     32
   u_regs               0.516       0.000       0.006       0.000       0.000       0.000     0.523    152
   u_inj                0.454       0.000       0.000       0.000       0.000       0.000     0.454     87
   u_result             0.334       0.000       0.000       0.000       0.098       0.000     0.433     64
   u_port               0.156       0.000       0.000       0.000       0.000       0.000     0.156     84
   u_avgu               0.153       0.000       0.002       0.000       0.000       0.000     0.155    431
   u_ctrl               0.034       0.000       0.000       0.000       0.000       0.000     0.034      6
   u_cdc                0.015       0.000       0.000       0.000       0.000       0.000     0.015      4
   u_rst_core           0.012       0.000       0.000       0.000       0.000       0.000     0.012      2
   u_rst_core_reg       0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   u_rst_reg            0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   total               21.214       7.871       0.040       6.720       3.150       0.016    39.010   9956

Final drop, run 12 (mW)
-----------------------

.. code-block:: text

   unit             registers  clock tree clock gates other logic    memories     leakage     total  flops
   (clock tree)         0.000       9.462       0.000       0.000       0.000       0.001     9.463      0
   (flat logic)         0.000       0.000       0.000       7.993       0.000       0.008     8.001      0
   u_beam               5.878       0.000       0.000       0.000       0.000       0.000     5.878    528
   u_bank               5.477       0.000       0.024       0.000       0.000       0.002     5.503   3089
   u_solver             4.502       0.000       0.003       0.000       0.000       0.002     4.507   2470
   u_resu               1.948       0.000       0.006       0.000       0.000       0.002     1.955   2317
   u_avg                0.394       0.000       0.000       0.000       1.267       0.000     1.661     64
   u_ctx                1.129       0.000       0.000       0.000       0.000       0.000     1.129    197
   u_seq                0.429       0.000       0.000       0.000       0.518       0.000     0.947     78
   u_xcorr0             0.210       0.000       0.000       0.000       0.674       0.000     0.884     32
   u_xcorr2             0.189       0.000       0.000       0.000       0.674       0.000     0.864     32
   u_xcorr1             0.190       0.000       0.000       0.000       0.672       0.000     0.863     32
   u_lag                0.850       0.000       0.000       0.000       0.000       0.000     0.850    163
   u_sample             0.805       0.000       0.000       0.000       0.000       0.000     0.805    120
   u_avgu               0.585       0.000       0.037       0.000       0.000       0.001     0.622    854
   u_regs               0.524       0.000       0.039       0.000       0.000       0.000     0.563    556
   u_result             0.335       0.000       0.000       0.000       0.120       0.000     0.455     64
   u_inj                0.447       0.000       0.000       0.000       0.000       0.000     0.447     87
   u_port               0.155       0.000       0.000       0.000       0.000       0.000     0.155     84
   u_ctrl               0.040       0.000       0.000       0.000       0.000       0.000     0.040      7
   u_cdc                0.015       0.000       0.000       0.000       0.000       0.000     0.015      4
   u_rst_core           0.012       0.000       0.000       0.000       0.000       0.000     0.012      2
   u_rst_reg            0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   u_rst_core_reg       0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   total               24.121       9.462       0.109       7.993       3.925       0.017    45.628  10784

What the tables show
--------------------

Registers take 54 % of the base. A scan flop clocked in every cycle costs
about 5.2 to 5.8 uW even while it holds (the correction bus queue, the lag
reference words, the injector and the memory read registers), against 0.7 to
1.4 uW behind a closed clock gate (the bank, the solver and the result unit).
The beam pipe's 528 flops carry new data in almost every cycle and are no
candidate for gating. The memories draw about 26 pJ a read and 33 pJ a write,
and 0.25 to 0.30 pJ an idle edge while their read enable stays high with the
select low. The clock tree has 1,547 buffers over 9,956 sinks at a latency of
1.6 to 1.7 ns.
