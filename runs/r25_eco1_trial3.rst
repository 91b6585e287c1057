.. ----------------------------------------------------------------------------
.. r25_eco1_trial3.rst : third ECO 1 trial, proved reuse and whole reroutes
.. ----------------------------------------------------------------------------

r25 ECO 1, third trial
======================

The build of r24's three fixes (proved reuse, nearest copy, wires of changed
nets taken off) passed frozen (with the new registers excepted), electrical
and slack at every corner and mode. ``signoff run
signoff/panay_xc_eco1.toml --only logic,timing,layout`` still failed two
checks:

.. code-block:: text

   FAIL  equiv        registers: 1 of 14427 registers' next states differ from the synthesised
                      netlist: g_tx[0].u_tx_port.holding_enable
   FAIL  parasitics   SS: 15 of 60140 loaded nets have no or partial parasitics (unrouted or open?):
                      _014417_, _014419_, _014421_, _050581_, _050587_ and 10 more

1. holding_enable[0] had been given net8201, which carried "reset and
   tx_enable[0]" in release 1.1 and was proved so. But net8201 lies between
   a repair buffer and tx_valid[0], behind the point where the same patch
   inserts tx_valid's new cone, so the patch itself changed its function.
   Fix: before any repair, the nets between each changed register and its
   insertion point are barred from reuse.
2. The new registers had been created under names with bare brackets, while
   the database keeps the generate scopes of names read from Verilog
   escaped. The DEF then named the new pins differently from their nets'
   other pins, and extraction lost every net that touched a new register.
   Fix: new instance names are escaped as the database keeps them.

Both fixes were built as run r26.
