Gaura-WPMR pad list
===================

Written by flow/pad_list.tcl (make pad-list) from 6_final.odb of run r38.

Positions count from 1 at the north end of the west and east sides and
at the west end of the south and north sides. Bond pad centres are in
microns from the lower left corner of the die.

.. table:: Pads in ring order

   =====  ========  ========================  ===================  ================  =========  ===============  ===============  ===============
   Side   Position  Instance                  Cell                 Signal or supply  Direction  Drive or domain  Bond pad x (um)  Bond pad y (um)
   =====  ========  ========================  ===================  ================  =========  ===============  ===============  ===============
   west   1         u_sup_w0_vdd              sg13g2_IOPadVdd      VDD               power      core             105.00           1624.00
   west   2         u_pad_adc_data_11.u_cell  sg13g2_IOPadIn       adc_data[11]      input                       105.00           1540.00
   west   3         u_pad_adc_data_10.u_cell  sg13g2_IOPadIn       adc_data[10]      input                       105.00           1456.00
   west   4         u_pad_adc_data_9.u_cell   sg13g2_IOPadIn       adc_data[9]       input                       105.00           1372.00
   west   5         u_pad_adc_data_8.u_cell   sg13g2_IOPadIn       adc_data[8]       input                       105.00           1288.00
   west   6         u_pad_adc_data_7.u_cell   sg13g2_IOPadIn       adc_data[7]       input                       105.00           1204.00
   west   7         u_pad_adc_data_6.u_cell   sg13g2_IOPadIn       adc_data[6]       input                       105.00           1120.00
   west   8         u_pad_adc_clk.u_cell      sg13g2_IOPadIn       adc_clk           input                       105.00           1036.00
   west   9         u_pad_adc_ovr.u_cell      sg13g2_IOPadIn       adc_ovr           input                       105.00           952.00
   west   10        u_pad_adc_data_5.u_cell   sg13g2_IOPadIn       adc_data[5]       input                       105.00           868.00
   west   11        u_pad_adc_data_4.u_cell   sg13g2_IOPadIn       adc_data[4]       input                       105.00           784.00
   west   12        u_pad_adc_data_3.u_cell   sg13g2_IOPadIn       adc_data[3]       input                       105.00           700.00
   west   13        u_pad_adc_data_2.u_cell   sg13g2_IOPadIn       adc_data[2]       input                       105.00           616.00
   west   14        u_pad_adc_data_1.u_cell   sg13g2_IOPadIn       adc_data[1]       input                       105.00           532.00
   west   15        u_pad_adc_data_0.u_cell   sg13g2_IOPadIn       adc_data[0]       input                       105.00           448.00
   west   16        u_sup_w15_vss             sg13g2_IOPadVss      VSS               ground     core             105.00           364.00
   east   1         u_sup_e0_iovdd            sg13g2_IOPadIOVdd    IOVDD             power      I/O              3201.00          1624.00
   east   2         u_sup_e1_iovss            sg13g2_IOPadIOVss    IOVSS             ground     I/O              3201.00          1540.00
   east   3         u_pad_out_data_7.u_cell   sg13g2_IOPadOut16mA  out_data[7]       output     16 mA            3201.00          1456.00
   east   4         u_pad_out_data_6.u_cell   sg13g2_IOPadOut16mA  out_data[6]       output     16 mA            3201.00          1372.00
   east   5         u_pad_out_data_5.u_cell   sg13g2_IOPadOut16mA  out_data[5]       output     16 mA            3201.00          1288.00
   east   6         u_pad_out_data_4.u_cell   sg13g2_IOPadOut16mA  out_data[4]       output     16 mA            3201.00          1204.00
   east   7         u_pad_out_valid.u_cell    sg13g2_IOPadOut16mA  out_valid         output     16 mA            3201.00          1120.00
   east   8         u_pad_out_clk.u_cell      sg13g2_IOPadOut16mA  out_clk           output     16 mA            3201.00          1036.00
   east   9         u_pad_out_sos.u_cell      sg13g2_IOPadOut16mA  out_sos           output     16 mA            3201.00          952.00
   east   10        u_pad_out_data_3.u_cell   sg13g2_IOPadOut16mA  out_data[3]       output     16 mA            3201.00          868.00
   east   11        u_pad_out_data_2.u_cell   sg13g2_IOPadOut16mA  out_data[2]       output     16 mA            3201.00          784.00
   east   12        u_pad_out_data_1.u_cell   sg13g2_IOPadOut16mA  out_data[1]       output     16 mA            3201.00          700.00
   east   13        u_pad_out_data_0.u_cell   sg13g2_IOPadOut16mA  out_data[0]       output     16 mA            3201.00          616.00
   east   14        u_sup_e13_iovdd           sg13g2_IOPadIOVdd    IOVDD             power      I/O              3201.00          532.00
   east   15        u_sup_e14_iovss           sg13g2_IOPadIOVss    IOVSS             ground     I/O              3201.00          448.00
   east   16        u_sup_e15_vss             sg13g2_IOPadVss      VSS               ground     core             3201.00          364.00
   south  1         u_pad_scan_in_0.u_cell    sg13g2_IOPadIn       scan_in[0]        input                       633.00           105.00
   south  2         u_pad_scan_in_1.u_cell    sg13g2_IOPadIn       scan_in[1]        input                       718.00           105.00
   south  3         u_pad_scan_in_2.u_cell    sg13g2_IOPadIn       scan_in[2]        input                       803.00           105.00
   south  4         u_pad_scan_en.u_cell      sg13g2_IOPadIn       scan_en           input                       888.00           105.00
   south  5         u_pad_test_mode.u_cell    sg13g2_IOPadIn       test_mode         input                       973.00           105.00
   south  6         u_pad_rst_n.u_cell        sg13g2_IOPadIn       rst_n             input                       1058.00          105.00
   south  7         u_pad_clk.u_cell          sg13g2_IOPadIn       clk               input                       1143.00          105.00
   south  8         u_sup_s7_vdd              sg13g2_IOPadVdd      VDD               power      core             1228.00          105.00
   south  9         u_pad_spi_sclk.u_cell     sg13g2_IOPadIn       spi_sclk          input                       1313.00          105.00
   south  10        u_pad_spi_cs_n.u_cell     sg13g2_IOPadIn       spi_cs_n          input                       1398.00          105.00
   south  11        u_pad_spi_mosi.u_cell     sg13g2_IOPadIn       spi_mosi          input                       1483.00          105.00
   south  12        u_pad_spi_miso.u_cell     sg13g2_IOPadOut16mA  spi_miso          output     16 mA            1568.00          105.00
   south  13        u_pad_irq.u_cell          sg13g2_IOPadOut16mA  irq               output     16 mA            1653.00          105.00
   south  14        u_pad_scan_out_0.u_cell   sg13g2_IOPadOut16mA  scan_out[0]       output     16 mA            1738.00          105.00
   south  15        u_pad_scan_out_1.u_cell   sg13g2_IOPadOut16mA  scan_out[1]       output     16 mA            1823.00          105.00
   south  16        u_pad_scan_out_2.u_cell   sg13g2_IOPadOut16mA  scan_out[2]       output     16 mA            1908.00          105.00
   north  1         u_sup_n0_vdd              sg13g2_IOPadVdd      VDD               power      core             441.00           1895.00
   north  2         u_sup_n1_vss              sg13g2_IOPadVss      VSS               ground     core             602.00           1895.00
   north  3         u_sup_n2_iovdd            sg13g2_IOPadIOVdd    IOVDD             power      I/O              763.00           1895.00
   north  4         u_sup_n3_iovss            sg13g2_IOPadIOVss    IOVSS             ground     I/O              924.00           1895.00
   north  5         u_sup_n4_vdd              sg13g2_IOPadVdd      VDD               power      core             1085.00          1895.00
   north  6         u_sup_n5_vss              sg13g2_IOPadVss      VSS               ground     core             1246.00          1895.00
   north  7         u_sup_n6_iovdd            sg13g2_IOPadIOVdd    IOVDD             power      I/O              1407.00          1895.00
   north  8         u_sup_n7_iovss            sg13g2_IOPadIOVss    IOVSS             ground     I/O              1568.00          1895.00
   north  9         u_sup_n8_vdd              sg13g2_IOPadVdd      VDD               power      core             1729.00          1895.00
   north  10        u_sup_n9_vss              sg13g2_IOPadVss      VSS               ground     core             1890.00          1895.00
   north  11        u_sup_n10_iovdd           sg13g2_IOPadIOVdd    IOVDD             power      I/O              2051.00          1895.00
   north  12        u_sup_n11_iovss           sg13g2_IOPadIOVss    IOVSS             ground     I/O              2212.00          1895.00
   north  13        u_sup_n12_vdd             sg13g2_IOPadVdd      VDD               power      core             2373.00          1895.00
   north  14        u_sup_n13_vss             sg13g2_IOPadVss      VSS               ground     core             2534.00          1895.00
   north  15        u_sup_n14_iovdd           sg13g2_IOPadIOVdd    IOVDD             power      I/O              2695.00          1895.00
   north  16        u_sup_n15_iovss           sg13g2_IOPadIOVss    IOVSS             ground     I/O              2856.00          1895.00
   =====  ========  ========================  ===================  ================  =========  ===============  ===============  ===============
