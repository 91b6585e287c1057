.. ----------------------------------------------------------------------------
.. r04_client_count.rst : choice of NUM_CLIENTS from placed counts
.. ----------------------------------------------------------------------------

r04 Client count from the first placements
==========================================

The same RTL and constraints were placed with NUM_CLIENTS = 60 (r03) and
NUM_CLIENTS = 32 (r04).

========  ==================  ============  ===============
Clients   Synthesized cells   Placed cells  core_clk WNS ps
========  ==================  ============  ===============
60        54,561              60,876        -1.1
32        47,236              52,720        +24.6
========  ==================  ============  ===============

Each client costs about 291 placed cells, so even the lowest accepted count
of 32 leaves the block 2,720 cells (5.4%) above the planned 50,000. The fixed
part of the design is larger than planned, mostly in the scheduler (block
flags and their lookups), the maps and the register read-out. NUM_CLIENTS was
set to 32, the nearest value in the accepted range. Nothing was cut or added
to reach the figure.
