// ----------------------------------------------------------------------------
// queue_memory.sv  Six-bank payload word store with slot plan
// ----------------------------------------------------------------------------
module queue_memory (
  input  logic         clk_core,
  input  logic         clk_div2,
  input  logic         rst_core,
  input  logic         rst_div2,
  input  logic         div2_edge_next,

  input  logic         qw_valid,
  input  logic [10:0]  qw_word,
  input  logic [127:0] qw_data,

  input  logic         qr_valid,
  input  logic [10:0]  qr_word_a,
  input  logic [10:0]  qr_word_b,
  output logic [127:0] qr_data_a,
  output logic [127:0] qr_data_b,
  output logic         qr_data_valid
);

  localparam int BANKS = 6;

  // --------------------------------------------------------------------------
  // Request registers (clk_div2)
  // --------------------------------------------------------------------------
  // Global word g lives in bank 3*(g mod 2) + g/512, row (g/2) mod 256.
  logic [BANKS-1:0] write_select;
  logic [7:0]       write_row;
  logic [127:0]     write_data;
  logic [BANKS-1:0] read_select_a;
  logic [BANKS-1:0] read_select_b;
  logic [7:0]       read_row_a;
  logic [7:0]       read_row_b;

  function automatic logic [BANKS-1:0] bank_of(input logic [1:0] block, input logic odd);
    logic [2:0] bank;
    bank = {1'b0, block} + (odd ? 3'd3 : 3'd0);
    return BANKS'(1) << bank;
  endfunction

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      write_select  <= '0;
      read_select_a <= '0;
      read_select_b <= '0;
    end else begin
      write_select  <= qw_valid ? bank_of(qw_word[10:9], qw_word[0]) : '0;
      read_select_a <= qr_valid ? bank_of(qr_word_a[10:9], qr_word_a[0]) : '0;
      read_select_b <= qr_valid ? bank_of(qr_word_b[10:9], qr_word_b[0]) : '0;
    end
  end

  always_ff @(posedge clk_div2) begin
    write_row  <= qw_word[8:1];
    write_data <= qw_data;
    read_row_a <= qr_word_a[8:1];
    read_row_b <= qr_word_b[8:1];
  end

  // --------------------------------------------------------------------------
  // Macro slots (clk_core)
  // --------------------------------------------------------------------------
  // The write slot is loaded in the middle of the clk_div2 cycle and used at
  // the next clk_div2 edge; the read slot follows one core cycle later.
  logic [BANKS-1:0] ram_ce;
  logic [BANKS-1:0] ram_we;
  logic [7:0]       ram_addr [BANKS];
  logic [127:0]     ram_rdata [BANKS];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else if (div2_edge_next) begin
      ram_ce <= read_select_a | read_select_b;
      ram_we <= '0;
    end else begin
      ram_ce <= write_select;
      ram_we <= write_select;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : gen_bank
    always_ff @(posedge clk_core) begin
      if (div2_edge_next) begin
        ram_addr[k] <= read_select_a[k] ? read_row_a : read_row_b;
      end else begin
        ram_addr[k] <= write_row;
      end
    end

    cell_sram_256x128 u_ram (
      .clk   (clk_core),
      .ce    (ram_ce[k]),
      .we    (ram_we[k]),
      .addr  (ram_addr[k]),
      .wdata (write_data),
      .rdata (ram_rdata[k])
    );
  end

  // --------------------------------------------------------------------------
  // Read data (clk_div2)
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] data_select_a;
  logic [BANKS-1:0] data_select_b;
  logic [127:0]     data_a;
  logic [127:0]     data_b;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      data_select_a <= '0;
      data_select_b <= '0;
      qr_data_valid <= 1'b0;
    end else begin
      data_select_a <= read_select_a;
      data_select_b <= read_select_b;
      qr_data_valid <= |data_select_a;
    end
  end

  always_comb begin
    data_a = '0;
    data_b = '0;
    for (int k = 0; k < BANKS; k++) begin
      data_a = data_a | ({128{data_select_a[k]}} & ram_rdata[k]);
      data_b = data_b | ({128{data_select_b[k]}} & ram_rdata[k]);
    end
  end

  always_ff @(posedge clk_div2) begin
    qr_data_a <= data_a;
    qr_data_b <= data_b;
  end

endmodule
