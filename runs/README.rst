Runs
====

Each run that decided something has a record beside this table. Figures are
at the slow corner (SS) in the functional mode unless a record says
otherwise. Hold is at the fast corner (FF).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area (um2)
     - Cells
   * - R01 sizing
     - a033d5b
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 36,670 at 16 contexts
     - 86,980 at 16 contexts
   * - R02 first placement
     - 8e7cfd0
     - placement
     - 0
     - 0
     - -5.4 (before the tree)
     - n/a
     - n/a
     - 40,437
     - 123,288 (17,329 taps)
   * - R03 first pass to GDS
     - f5e15bd
     - GDS
     - -58.0
     - -665
     - +1.4
     - 0
     - 1,616
     - 68.1% of the L
     - 111,198
