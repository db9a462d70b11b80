Run 005: wider channel under the tables
=======================================

Run 004's overflow lay in the channel between the top store row and the
table macros, 65 um tall. The write channel between store rows 1 and 2 was
cut from 250 to 170 um, where the din0 and wmask0 pins of four stores face
each other, and the gap between the tables and the core's north edge from 40
to 20 um. The north channel became 145 um.

A full run from synthesis with the flow's layer adjustments (``make
BUILD_DIR=build/trial``) then overflowed by 704 tracks instead of 4,511:

.. image:: img/005_congestion_wider_north_channel.png
   :width: 250

.. code-block:: text

   592 congested edges, overflow 704 tracks horizontal 271, vertical 433
   x 900 to 950 um  y 1950 to 2000 um  overflow 69
   x 900 to 950 um  y 2000 to 2050 um  overflow 62

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - North channel height
     - 65 um
     - 145 um
   * - Write channel between store rows 1 and 2
     - 250 um
     - 170 um
   * - Global-route overflow
     - 4,511 tracks
     - 704 tracks

The north channel is clear. What is left is the 74 um column gap of the top
store row and the read channel below it: vertical traffic from the north band
down through the store array has no other way. Run 006 widens the gap and
places the logic by region.
