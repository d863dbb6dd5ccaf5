// One 32 x 24 frame store in four single-port macros, with the owner mux in front
module srs_tile_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mbist_select,

  input  logic [1:0]   owner,

  input  logic         wr_en,
  input  logic [7:0]   wr_word,
  input  logic [47:0]  wr_data,

  input  logic         fetch_rd_en,
  input  logic [5:0]   fetch_rd_seg,
  input  logic         splat_rd_en,
  input  logic [5:0]   splat_rd_seg,
  output logic [191:0] rdata,

  input  logic [3:0]   bist_en,
  input  logic [3:0]   bist_men,
  input  logic         bist_wen,
  input  logic [7:0]   bist_addr,
  input  logic         bist_background,
  input  logic         bist_check,
  output logic [3:0]   bist_fail
);

  localparam logic [1:0] OWNER_INPUT = 2'd1;
  localparam logic [1:0] OWNER_FETCH = 2'd2;
  localparam logic [1:0] OWNER_SPLAT = 2'd3;

  logic       write_select;
  logic       read_en;
  logic [5:0] read_seg;
  logic [3:0] macro_write;
  logic [3:0] macro_men;
  logic [7:0] macro_addr;

  // Owner mux
  // The owner is static for a whole pass, so the mux stays combinational between the units' request flops and
  // the macro pins.
  assign write_select = (owner == OWNER_INPUT) & wr_en;

  always_comb begin
    case (owner)
      OWNER_FETCH: begin
        read_en  = fetch_rd_en;
        read_seg = fetch_rd_seg;
      end
      OWNER_SPLAT: begin
        read_en  = splat_rd_en;
        read_seg = splat_rd_seg;
      end
      default: begin
        read_en  = 1'b0;
        read_seg = fetch_rd_seg;
      end
    endcase
  end

  // Macro enables, word w in macro w mod 4
  for (genvar m = 0; m < 4; m++) begin : g_enable
    assign macro_write[m] = write_select & (wr_word[1:0] == 2'(m));
    assign macro_men[m] = macro_write[m] | read_en;
  end

  assign macro_addr = write_select ? {2'b00, wr_word[7:2]} : {2'b00, read_seg};

  // Macros
  srs_sram_1p256x48 u_sram_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mbist_select    (mbist_select),
    .men             (macro_men[0]),
    .wen             (macro_write[0]),
    .addr            (macro_addr),
    .din             (wr_data),
    .rdata           (rdata[47:0]),
    .bist_en         (bist_en[0]),
    .bist_men        (bist_men[0]),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[0])
  );

  srs_sram_1p256x48 u_sram_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mbist_select    (mbist_select),
    .men             (macro_men[1]),
    .wen             (macro_write[1]),
    .addr            (macro_addr),
    .din             (wr_data),
    .rdata           (rdata[95:48]),
    .bist_en         (bist_en[1]),
    .bist_men        (bist_men[1]),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[1])
  );

  srs_sram_1p256x48 u_sram_2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mbist_select    (mbist_select),
    .men             (macro_men[2]),
    .wen             (macro_write[2]),
    .addr            (macro_addr),
    .din             (wr_data),
    .rdata           (rdata[143:96]),
    .bist_en         (bist_en[2]),
    .bist_men        (bist_men[2]),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[2])
  );

  srs_sram_1p256x48 u_sram_3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mbist_select    (mbist_select),
    .men             (macro_men[3]),
    .wen             (macro_write[3]),
    .addr            (macro_addr),
    .din             (wr_data),
    .rdata           (rdata[191:144]),
    .bist_en         (bist_en[3]),
    .bist_men        (bist_men[3]),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[3])
  );

endmodule
