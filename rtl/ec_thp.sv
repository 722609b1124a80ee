module ec_thp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // west: PCS symbols in, precoded samples out
  input  logic [3:0]  pcs_sym,
  input  logic        pcs_valid,
  output logic [15:0] dac_sample,
  output logic        dac_valid,

  // east: ADC in, cancelled samples out, slicer errors in
  input  logic [19:0] adc_sample,
  input  logic        adc_valid,
  output logic [21:0] ffe_sample,
  output logic        ffe_valid,
  input  logic [15:0] err_sample,
  input  logic        err_valid,

  // north: AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp
);

endmodule
