Metal-only changes
==================

A metal-only change rewires spare cells that already stand on the base
layers of a released layout, and routes the touched nets again in metal and
vias only. Release 1.3 was made this way on release 1.2. Later layouts hold
its function in the RTL and no longer need the change, so its files are kept
in ``release_1.3/`` outside the build and CI: the change list
(``changes.txt``), the spare flops' register names (``registers.txt``) and the
patches that took release 1.2's RTL, testbench and tests to release 1.3.
They run at commit ddd25b1, whose ``eco.mk`` reads them from ``eco/``
(``make eco-build`` and ``make eco-own-checks`` on release 1.2's layout). The
tools here serve the next such change.

Files
-----

``apply_changes.tcl``
   The change stage. It reads the final database named by
   ``STAGE_INPUT_DB`` and the change list named by ``ECO_CHANGES``, checks
   every line against that database before it touches anything, moves the
   pins, routes the touched nets again (incremental global route, detailed
   route) and stops if any cell was added, removed, moved or resized.

``rename_registers.py``
   Copy of a netlist in which spare flops take the names of the registers
   that they hold in the changed RTL, for the equivalence checker, which
   pairs registers by name before it searches. Its list has one pair a line:
   ``spare_flop register_name``; ``#`` starts a comment.

The spare listing (``scripts/spare_cells.py``) and the compare of base
layers between two GDS files (``scripts/gds_base_compare.py``) are the
checks of a change; both also run on every final layout (README, own
checks).

Change list format
------------------

One pin change a line, six or more fields separated by blanks; ``#`` starts
a comment line::

    instance  pin  from  to  driver  reason...

``instance``
   a cell of the released layout, usually a spare (``spare_<island>_<cell>``).
``pin``
   the pin that changes net.
``from``
   the pin's net in the released database, ``-`` for an open output.
``to``
   the pin's net after the change.
``driver``
   the driver of ``to`` in the released database as ``instance/pin``, so
   that the stage stops on a database whose netlist differs, or ``new`` for
   a net that the change creates.
``reason``
   free text, the rest of the line: what the connection does.

The stage fails on a line that it cannot read, on an instance, pin or net
that is missing, on a ``from`` or ``driver`` that differs from the
database, and on a ``new`` net that already exists.

Make targets
------------

Given in ``eco.mk``; each needs ``ECO_CHANGES=FILE``, and the equivalence
target also ``ECO_REGISTERS=FILE`` when spare flops hold registers:

- ``make eco-layout``: the change applied to ``build/flow/final`` (the
  released layout rebuilt from the release's commit), into ``build/eco``;
- ``make eco-gds``, ``make eco-spare-cells``, ``make eco-gds-compare``:
  its GDS, the spares held to the list, and the base layers against the
  released GDS with the list of changed masks;
- ``make eco-equiv``: the changed netlist proved equal to the RTL in
  ``rtl/``, which holds the change.
