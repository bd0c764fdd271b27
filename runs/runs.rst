.. ===========================================================================
.. runs.rst : table of the flow and sign-off runs
.. ===========================================================================

=====================================
Lagoon-DDC runs
=====================================

Each run that decided something is listed below, with its record. Setup
figures are at SS with 5% OCV and 27 ps of setup uncertainty, hold at FF.
Figures before clock tree synthesis rest on ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 9 9 9 9 8 12

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ddc_tile-00-trial-placement
     - 4336b1b
     - detailed placement
     - +98.9
     - 0
     - not timed
     - not run
     - not run
     - 2,951
   * - lagoon_ddc-00-trial-placement
     - dc3672d
     - detailed placement
     - -105.6
     - -1,594
     - -12.9 (ideal)
     - not run
     - not run
     - 3,124 (spine)
