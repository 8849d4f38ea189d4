R23: read-back of the power netlist and the UPF
===============================================

Until now ``make views`` wrote the netlist with supply pins and the UPF
without reading either back. We added two read-backs, both run in the layout
tool. The power netlist is held to the domains of the UPF, and the UPF is read
onto the power netlist and held to what that netlist contains. ``make views``
then ran on the final layout of commit 3a4e345, which is the R15 layout
rebuilt by the flow. The layout was copied into the build folder, so no stage
ran again. Every view was written, and all but the GDS were read back.

The hand-off UPF
----------------

The design's UPF gives ``u_switched`` as the only element of ``PD_SW``.
Layout adds buffers inside the switched fence with flat names. The flow puts
them in ``PD_SW`` and on ``VDD_SW``, but no element of the UPF covers them.
On this layout there are 70 of them: 43 ``rebuffer*``, 16 ``scan_in_buffer_*``,
5 ``load_slew*``, 4 ``remap*``, ``macro_clock_root`` and
``scan_enable_pd_sw``. When the design's UPF is read as it is, both
read-backs fail on these cells (see the table of bad inputs below).

``flow/views/upf.tcl`` now writes the hand-off UPF. It copies the design's
file and adds ``create_power_domain PD_SW -update -elements {...}``, which
lists every cell of the database's ``PD_SW`` group that no element covers.
``upf/granadilla_rab.upf`` is unchanged.

What each read-back checks
--------------------------

.. list-table::
   :header-rows: 1

   * - Read-back
     - Checks
   * - power netlist (``flow/views/check_pg_netlist.tcl``), read with the
       kit's cell and macro LEFs, with the hand-off UPF read onto it
     - The netlist holds the same cells (names and cell types) as the
       netlist without supplies. Every cell has a power pin and a ground pin,
       and each one is on the primary supply of the cell's domain. The domain
       is taken from the nearest UPF element that encloses the instance name
       (cut at ``/`` or ``.``), and the top's domain where no element does.
       No signal pin is on a supply net. The UPF must read without a warning.
   * - UPF (``flow/views/check_upf.tcl``), read by ``read_upf`` onto the
       power netlist, with the slow corner's Liberty
     - The file reads without a warning or error. One domain holds the top
       scope, every domain holds cells, and every element names at least one
       cell. The supply ports are exactly the netlist's ports that carry
       supply pins, and each is joined to the net of its name. The cells of
       each domain are exactly the cells on its primary power net. The UPF
       has no power switch and no level shifter, and every supply net enters
       at a port. The switched domain has one isolation strategy that applies
       to outputs. Every load in another domain of a net driven from the
       switched domain is the data pin of one of the strategy's cells, placed
       in the domain that ``-location`` gives, and no port is driven from the
       switched domain. With its enable at the isolating level, the cell's
       Liberty function gives the clamp value for both data values. Each
       clamp's enable traces back through gates to registers or ports
       without passing a switched cell.

Results on the R15 layout
-------------------------

Both read-backs passed. From ``build/flow/views/checks/pg_netlist.rpt``:

.. code-block:: text

   cells 112418, the same as the netlist without supplies: yes
   PD_AO pin VDD on VDD: 18643
   PD_AO pin VSS on VSS: 18643
   PD_SW pin VDD on VDD_SW: 93775
   PD_SW pin VSS on VSS: 93775

From ``upf.rpt``:

.. code-block:: text

   domain PD_SW: 71 elements, 93775 cells
   supply ports VDD, VDD_SW, VSS, each on the net of its name
   power switches 0, every supply net from a port
   isolation iso_switched_outputs of PD_SW: outputs clamped to 0 by AND2x2_ASAP7_75t_R in PD_AO, enable switched_isolate_n active low
     no net switched_isolate_n in the netlist, so the clamps' enables are held to their cones
   crossings 416 into 416 clamps; enables from 2 registers and ports: {port scan_mode} {register u_power_ctrl.isolate_n_q$_DFFE_PP0P_}

The 93,775 switched cells are the count that E2 takes from the database in
R15. The other read-backs also passed on this layout. The LEF abstract has
717 signal pins. At the port, the Liberty models give the netlist's worst
setup and hold slack within 0.6 ps at SS and within 0.2 ps at TT and FF. With
SPEF, the netlist gives +11.0 ps setup at SS and +10.1 ps hold at FF in the
functional mode.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Read-back
     - Outcome
   * - The first ``VDD_SW`` power pin of the power netlist
       (``load_slew35001``) moved to ``VDD`` (``make check-views-pg-fault``)
     - power netlist
     - fails with 1 fault: "load_slew35001 of PD_SW has its power pin VDD
       on VDD, not VDD_SW"
   * - The elements of ``PD_SW`` cut from ``{u_switched}`` to
       ``{u_switched/u_bank_array}`` (``make check-views-upf-fault``)
     - UPF
     - fails with 9,694 faults, the first "domain PD_AO: 91497 cells not on
       VDD"
   * - The design's UPF, without the 70 layout cells
     - power netlist
     - fails with 70 faults, the first "load_slew35001 of PD_AO has its
       power pin VDD on VDD_SW, not VDD"
   * - The design's UPF, without the 70 layout cells
     - UPF
     - fails with 36 faults: 70 cells of ``PD_AO`` on ``VDD_SW`` (counted
       from both domains), and 34 crossings into those cells without a clamp
   * - Clamp value 1, isolation sense high, location self, one added power
       switch, one added level shifter, and the isolation given to a domain
       ``PD_SWX``, each on a copy of the hand-off UPF, tried by hand
     - UPF
     - each fails: 832, 416, 416, 1, 1 and 419 faults

Both fault targets pass only when the read-back fails and its report names
the fault. Together they ran in 5 s.

Run time
--------

``make views`` took 15 min 13 s from the copied layout, pinned to one core
(``taskset -c 14``, ``PNR_CPUS=14``). The three timer sessions of the
netlist with SPEF took 709 s of that, and the new sessions are short (table
below). After that run, the UPF read-back got its level-shifter check and now
reports every crossing of a domain that has no isolation strategy. The two
read-backs and the fault targets were then run again with the scripts of
commit 5174087. The results of the two new read-backs and all the bad inputs
come from that second run. The other read-backs, the total time and the
session times come from the first run.

.. list-table::
   :header-rows: 1

   * - Session
     - Time (s)
     - Peak memory (MB)
   * - hand-off UPF
     - 0.9
     - 854
   * - power netlist read-back
     - 1.5
     - 212
   * - UPF read-back
     - 1.9
     - 368

Not checked
-----------

- The isolation signal is not found by name. ``switched_isolate_n`` does
  not survive synthesis, so the read-back checks where each clamp's enable
  comes from instead. The enables reach the register
  ``u_power_ctrl.isolate_n_q`` and the port ``scan_mode``. The scan-out
  clamps take the signal ANDed with ``scan_mode``, and the UPF's single
  strategy does not describe that.
- Retention and supply voltages are not checked. The UPF gives neither.
- Taps and fill are not in the netlists. Their supply pins are checked on
  the database by the domains check.
- In the power netlist, the signal connections are not compared with the
  netlist without supplies. Only the cell names and types are compared.
- The GDS is still not read back by ``make views``.
