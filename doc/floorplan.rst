=========
Floorplan
=========

1 Block RAMs
============

The LFE5U-85F has four rows of block RAM, at tile rows 22, 46, 70 and 82,
each with 52 DP16KD sites numbered 0 to 51 from the left. The design uses
169 of the 208. Every RAM except the three of the SRAM return FIFO is placed
by ``flow/floorplan.py`` before the placer runs, and the logic is placed
freely around them. The placement is given in the following table.

=============================== ===== ======== ===== ============================================
Unit                            Row   Sites    RAMs  Contents
=============================== ===== ======== ===== ============================================
Engine 0 (bid), groups 0 to 2   82    0-50     51    24 slot RAM pairs, three generation RAMs
Engine 0 (bid), group 3         70    1-17     17    8 slot RAM pairs, one generation RAM
Engine 1 (ask), groups 0 to 2   22    0-50     51    24 slot RAM pairs, three generation RAMs
Engine 1 (ask), group 3         46    2-18     17    8 slot RAM pairs, one generation RAM
Publish FIFO, port 0            70    0        1     beside the port 0 pins on the left edge
Publish FIFO, port 1            70    51       1     beside the port 1 pins on the right edge
Feed FIFOs, ports 0 and 1       46    0-1      2     beside their pins on the left edge
Feed FIFOs, ports 2 to 5        46    48-51    4     beside their pins on the right edge
Merge cost RAMs                 46    19-24    6     one per venue
Bridge read buffer              46    25       1
Delta unit                      70    18-32    15    live and refresh queues of ports 0 and 1,
                                                       then the list, lookup and state RAMs
SRAM return FIFO                free           3     placed by the placer, 74-bit entries
=============================== ===== ======== ===== ============================================

2 Reasons
=========

Every engine op reads and writes all 32 slot RAM pairs of a ladder, and the
slot logic of a group sits beside its RAMs. With the RAMs left to the placer,
each engine's RAMs were spread over all four rows while its logic was packed
into the middle of the die, and the router could not clear the congestion.
Each group therefore takes 17 neighbouring sites in one row, with its
generation RAM between slots 3 and 4, so its slot cells and gather stay
within about 40 columns.

The port FIFOs sit at the ends of the rows next to their RGMII pins, because
their write side runs on the port's own 125 MHz clock. The delta unit's RAMs
are placed together in one row between the two engines' rows, in name order,
so each queue's three RAMs are neighbours.

3 Logic
=======

No region constraint is used. The static placer's strict legalisation did not
finish within 30 minutes with the engines' cells held to regions, so only the
RAMs are fixed and the logic follows them.
