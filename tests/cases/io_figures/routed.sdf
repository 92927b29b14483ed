(DELAYFILE
  (SDFVERSION "3.0")
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clocks.tx_eclk_sync/ECLKO clk_tx_eclk\$eclk2_0\$buffer/ECLKI (200:200:200) (200:200:200))
        (INTERCONNECT clocks.tx_eclk_sync/ECLKO clk_tx_eclk\$eclk3_0\$buffer/ECLKI (200:200:200) (200:200:200))
        (INTERCONNECT clk_tx_eclk\$eclk2_0\$buffer/ECLKO tx_clk_p\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT clk_tx_eclk\$eclk3_0\$buffer/ECLKO tx_data_p\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT clk_tx_eclk\$eclk3_0\$buffer/ECLKO tx_data_p\[15\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
      )
    )
  )
)
