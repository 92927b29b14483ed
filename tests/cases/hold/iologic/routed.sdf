(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "gearing")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "gearing")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clocks.core_pll/CLKOP \$gbuf\$clk_core/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT clocks.core_pll/CLKOS \$gbuf\$clk_reg/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT clocks.rx_divider/CDIVX \$gbuf\$clk_rx/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT clocks.tx_divider/CDIVX \$gbuf\$clk_tx/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_core/CLKO monitor.clkdiv_rst_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core/CLKO monitor.eclk_stop_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_reg/CLKO tx_start.divider_reset_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_reg/CLKO tx_start.eclk_stop_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT tx_start.divider_reset_TRELLIS_FF_Q/Q tx_start.eclk_stop_TRELLIS_FF_Q/M (265:290:316) (265:290:316))
        (INTERCONNECT monitor.eclk_stop_TRELLIS_FF_Q/Q monitor.clkdiv_rst_TRELLIS_FF_Q/M (263:287:311) (263:287:311))
        (INTERCONNECT \$gbuf\$clk_rx/CLKO rx_data_p\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_rx/CLKO lane.bits_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_rx/CLKO lane.bits_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_rx/CLKO lane.delay_move_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_rx/CLKO lane.delay_load_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO tx_data_p\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO tx_clk_p\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO lanes.nibble_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO lanes.nibble_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO lanes.nibble_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO lanes.nibble_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT rx_clk_p\$tr_io/O clocks.rx_eclk_sync/ECLKI (250:250:250) (250:250:250))
        (INTERCONNECT clocks.rx_eclk_sync/ECLKO clk_rx_eclk\$eclk6_0\$buffer/ECLKI (100:100:100) (100:100:100))
        (INTERCONNECT clk_rx_eclk\$eclk6_0\$buffer/ECLKO clocks.rx_divider/CLKI (0:0:0) (0:0:0))
        (INTERCONNECT clk_rx_eclk\$eclk6_0\$buffer/ECLKO rx_data_p\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT clk_tx_eclk\$eclk3_0\$buffer/ECLKO clocks.tx_divider/CLKI (0:0:0) (0:0:0))
        (INTERCONNECT clk_tx_eclk\$eclk3_0\$buffer/ECLKO tx_data_p\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT clk_tx_eclk\$eclk3_0\$buffer/ECLKO tx_clk_p\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT monitor.eclk_stop_TRELLIS_FF_Q/Q clocks.rx_eclk_sync/STOP (2702:2890:3079) (2702:2890:3079))
        (INTERCONNECT monitor.clkdiv_rst_TRELLIS_FF_Q/Q clocks.rx_divider/RST (2333:2443:2553) (2333:2443:2553))
        (INTERCONNECT monitor.clkdiv_rst_TRELLIS_FF_Q/Q rx_data_p\[0\]\$tr_io\$IOL/LSR (1879:1974:2070) (1879:1974:2070))
        (INTERCONNECT \$PACKER_GND/F clocks.rx_divider/ALIGNWD (2819:3001:3184) (2819:3001:3184))
        (INTERCONNECT tx_start.divider_reset_TRELLIS_FF_Q/Q clocks.tx_divider/RST (631:665:700) (631:665:700))
        (INTERCONNECT tx_start.divider_reset_TRELLIS_FF_Q/Q tx_data_p\[0\]\$tr_io\$IOL/LSR (743:819:896) (743:819:896))
        (INTERCONNECT tx_start.divider_reset_TRELLIS_FF_Q/Q tx_clk_p\$tr_io\$IOL/LSR (878:946:1015) (878:946:1015))
        (INTERCONNECT rx_data_p\[0\]\$tr_io/O rx_data_p\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rx_data_p\[0\]\$tr_io\$IOL/INDD rx_data_p\[0\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT rx_data_p\[0\]\$tr_io\$IOL/RXDATA0 lane.bits_TRELLIS_FF_Q/M (857:926:995) (857:926:995))
        (INTERCONNECT rx_data_p\[0\]\$tr_io\$IOL/RXDATA1 lane.bits_TRELLIS_FF_Q_1/M (1007:1088:1169) (1007:1088:1169))
        (INTERCONNECT lane.delay_move_TRELLIS_FF_Q/Q rx_data_p\[0\]\$tr_io\$IOL/MOVE (1153:1276:1399) (1153:1276:1399))
        (INTERCONNECT lane.delay_load_TRELLIS_FF_Q/Q lane.delay_LOADN_LUT4_Z/A (263:287:311) (263:287:311))
        (INTERCONNECT lane.delay_LOADN_LUT4_Z/F rx_data_p\[0\]\$tr_io\$IOL/LOADN (816:933:1050) (816:933:1050))
        (INTERCONNECT \$PACKER_GND/F rx_data_p\[0\]\$tr_io\$IOL/DIRECTION (3276:3495:3715) (3276:3495:3715))
        (INTERCONNECT \$PACKER_GND/F rx_data_p\[0\]\$tr_io\$IOL/SLIP (3104:3302:3500) (3104:3302:3500))
        (INTERCONNECT lanes.nibble_TRELLIS_FF_Q/Q tx_data_p\[0\]\$tr_io\$IOL/TXDATA0 (1509:1662:1816) (1509:1662:1816))
        (INTERCONNECT lanes.nibble_TRELLIS_FF_Q_1/Q tx_data_p\[0\]\$tr_io\$IOL/TXDATA1 (1508:1677:1846) (1508:1677:1846))
        (INTERCONNECT lanes.nibble_TRELLIS_FF_Q_2/Q tx_data_p\[0\]\$tr_io\$IOL/TXDATA2 (1448:1594:1740) (1448:1594:1740))
        (INTERCONNECT lanes.nibble_TRELLIS_FF_Q_3/Q tx_data_p\[0\]\$tr_io\$IOL/TXDATA3 (1712:1894:2077) (1712:1894:2077))
        (INTERCONNECT tx_data_p\[0\]\$tr_io\$IOL/IOLDO tx_data_p\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT \$PACKER_VCC/F tx_clk_p\$tr_io\$IOL/TXDATA0 (5741:6089:6437) (5741:6089:6437))
        (INTERCONNECT \$PACKER_GND/F tx_clk_p\$tr_io\$IOL/TXDATA1 (3551:3757:3963) (3551:3757:3963))
        (INTERCONNECT \$PACKER_VCC/F tx_clk_p\$tr_io\$IOL/TXDATA2 (5603:5940:6278) (5603:5940:6278))
        (INTERCONNECT \$PACKER_GND/F tx_clk_p\$tr_io\$IOL/TXDATA3 (3690:3898:4107) (3690:3898:4107))
        (INTERCONNECT tx_clk_p\$tr_io\$IOL/IOLDO tx_clk_p\$tr_io/IOLDO (100:100:100) (100:100:100))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE monitor.clkdiv_rst_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE monitor.eclk_stop_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE tx_start.divider_reset_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE tx_start.eclk_stop_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE lane.bits_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE lane.bits_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE lane.delay_move_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE lane.delay_load_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE lanes.nibble_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE lanes.nibble_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE lanes.nibble_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE lanes.nibble_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE lane.delay_LOADN_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_core)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_rx)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_tx)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE clocks.core_pll)
    )
  (CELL
    (CELLTYPE "ECLKSYNCB")
    (INSTANCE clocks.rx_eclk_sync)
    )
  (CELL
    (CELLTYPE "CLKDIVF")
    (INSTANCE clocks.rx_divider)
    )
  (CELL
    (CELLTYPE "CLKDIVF")
    (INSTANCE clocks.tx_divider)
    )
  (CELL
    (CELLTYPE "TRELLIS_ECLKBUF")
    (INSTANCE clk_rx_eclk\$eclk6_0\$buffer)
    )
  (CELL
    (CELLTYPE "TRELLIS_ECLKBUF")
    (INSTANCE clk_tx_eclk\$eclk3_0\$buffer)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rx_clk_p\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rx_data_p\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE tx_data_p\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE tx_clk_p\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rx_data_p\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
        (IOPATH CLK INDD (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge MOVE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge MOVE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LOADN) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LOADN) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge DIRECTION) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge DIRECTION) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE tx_data_p\[0\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA3) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA3) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA2) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA2) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE tx_clk_p\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA3) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA3) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA2) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA2) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
)
