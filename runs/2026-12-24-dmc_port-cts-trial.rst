Trial clock tree of the port partition
======================================

What ran
--------

A copy of the placed port partition of about 17:30 (before the change to its
output stages) was taken through the flow's clock tree stage with four threads::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/dmc_port/config.mk \
      WORK_HOME=build/exp/port_route NUM_CORES=4 cts

The stage stopped during hold repair::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 71 sinks.
    [INFO RSZ-0099] Repairing 5243 out of 5243 (100.00%) violating endpoints...
    final |  2 |  358 |  66 |  32 |  1 |  +0.4% | -238.663 | -4715.9 | -748368.3 | 5232 | u_read_return.u_r_stage.u_out_gate.u_icg/ENA
    [INFO RSZ-0046] Found 1770 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4329 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The worst setup path ran from the ``axi_rready`` pin into the enable of the R
stage's clock gate, which sits near the root of the tree, so the tree's latency
came off the pin's budget (-239 ps). The 71 clock gates were put on the
macros' tree rather than the registers' tree. Most of the 5,243 failing
endpoints fail by a little, which points at the port budgets read again against
the built tree.

Fix that followed
-----------------

The R and B output stages were rebuilt so that neither ready pin reaches a clock
gate's enable (commit d554f01). The clock-tree stage has not been run again, so
the hold-buffer count and the budgets against the built tree are still open.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold endpoints
   * - placed (before the trial)
     - -34.6
     - -0.68
     - not counted
   * - clock tree, after setup repair
     - -238.7
     - -748.4
     - 1,770, repair stopped (RSZ-0060)
