Floorplan
=========

The floorplan places the rake over the multiplier rows, each sample path and correlator half at its own ADC's edge, and the capture buffer, Ethernet and register bus along the bottom, next to the RGMII and SPI banks. It is applied by flow/floorplan.py, which nextpnr runs before placement (``--pre-place``). The script reads the device geometry from the chip database, creates rectangular regions, constrains cells to them and leaves every other cell free. It fails the run if a region it expects is empty, if a region is filled above 60 % of its logic sites, or if a carry chain would cross a region boundary.

Device geometry
---------------

The LFE5U-85F logic array spans tiles x 2 to 124 and y 2 to 93. Its 208 DP16KD lie in four rows of 52 sites at y 22, 46, 70 and 82, and its 156 MULT18X18D in three rows of 52 sites, one above RAM row 22 and one in each of the next two gaps between RAM rows. ADC A enters on the left edge (bank 6), ADC B on the right edge (bank 3), and the RGMII and SPI pins on the bottom edge (banks 4 and 8).

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x0 y0 x1 y1)
     - Contents
     - Reason
   * - finger0 to finger7
     - six column pairs of one multiplier row each, between the RAM rows either side
     - rake_finger n and its 12 multipliers
     - a finger's window, products and loop stay beside its own multipliers
   * - back_multipliers
     - 47 22 76 46
     - the multipliers of chan_est and the combiner
     - the central group of the middle multiplier row
   * - back
     - 20 2 103 70
     - the rest of rx_back and the deframer
     - the span of the rake
   * - back_reset
     - 57 31 65 39
     - the rake's core reset leaf
     - the centre of the rake, so that its 4,000 loads are at most about 80 tiles away
   * - side_a, side_b
     - 2 2 25 93, 98 2 124 93
     - adc_capture and the sample-clock side of each FIFO, the correlator half and reset leaf of each ADC, the sclk ends of the register crossings
     - each ADC's logic at its own edge, outside the multiplier span of the rake
   * - capture
     - 2 66 124 90
     - the capture buffer's write tree, read pipeline and handshake
     - the two lower RAM rows
   * - capture_column0 to capture_column9
     - nine RAM sites each, columns 0 to 4 on RAM row 70 and 5 to 9 on RAM row 82
     - the nine DP16KD of one 16-bit buffer column
     - one column's data, address and read multiplexer stay in one place
   * - ring_memory
     - RAM sites 36 to 42 of row 82 (x 87 to 100)
     - the four DP16KD of the frame ring
     - below the inner end of the Ethernet region, which reads the ring
   * - ethernet
     - 84 76 124 93
     - eth_tx, rgmii_tx, capture_readout, eth reset leaf and eth-side crossings
     - bank 4 holds the RGMII pins
   * - registers
     - 2 76 63 93
     - spi_slave, reg_file, mdio_master and reg reset leaf
     - bank 8 holds the SPI pins

The finger regions are taken from the middle 36 sites of each multiplier row, three groups of 12 per row, and the 8 sites left at either end of each row remain outside the rake. Of the nine groups, the centre one of the middle row goes to chan_est and the combiner. Each capture column may use one RAM site more on either side than its nine, because the analytic placer did not always spread a set of RAMs over exactly as many sites. The RAM sites left over (seven on row 70, three on row 82) take the alignment profiles and are otherwise free.

Cell assignment
---------------

Each cell is assigned by the first rule that matches it:

1. Cells of the ADC units go to the side of the sample clock that clocks or writes them. The core side of each sample FIFO stays free.
2. Instance path rules assign the finger, rake, correlator half, reset leaf, crossing, capture column and ring memory cells listed above.
3. Cells of capture_buffer, capture_readout, eth_tx, rgmii_tx, reg_file, spi_slave and mdio_master go by the source file that synthesis records for them.
4. Crossing and clock monitor flip-flops on sclk_a, sclk_b and eth_clk join their clock's region. Those on reg_clk and core_clk stay free.

Instance paths are not trusted outside rules 2 and 3, because synthesis names many cells after a net of a neighbouring unit. A LUT outside a carry chain or LUT RAM therefore takes no region by its name. It takes the region of its loads when they all lie in one region other than a RAM-only region, and is otherwise free. A carry chain takes the region of the cells around it, and the packer's chain end cells follow their chain.

``FLOORPLAN_FREE`` names regions that keep their rules but constrain nothing, which places a candidate without them while the committed script stays unchanged.

Results
-------

The placed estimates, router results and the causes behind each version of this floorplan are kept in the run records of the full-size runs, and the README gives the current figures.
