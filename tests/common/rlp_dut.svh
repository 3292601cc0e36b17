// ---------------------------------------------------------------------------
// rlp_dut.svh  Port signals and instance of the block
// ---------------------------------------------------------------------------

  logic        ref_hf        = 0;
  logic        ref_lf        = 0;
  logic        rst_n         = 0;
  logic [31:0] s_axis_tdata  = '0;
  logic [5:0]  s_axis_tuser  = '0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tready;
  logic [31:0] beam_data;
  logic [1:0]  beam_index;
  logic        beam_valid;
  logic        beam_ready    = 1;
  logic        hclk          = 0;
  logic        hresetn       = 0;
  logic        ahb_hsel      = 0;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = 2'b00;
  logic        ahb_hwrite    = 0;
  logic [2:0]  ahb_hsize     = 3'd2;
  logic [31:0] ahb_hwdata    = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        scan_clk      = 0;
  logic        scan_en       = 0;
  logic        test_mode     = 0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  umpqua_rlp dut (.*);

  // The block is the only slave
  assign ahb_hready = ahb_hreadyout;
