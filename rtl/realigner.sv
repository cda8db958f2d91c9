// ----------------------------------------------------------------------------
// realigner.sv  Header slots and payload lanes into output words
// ----------------------------------------------------------------------------
module realigner (
  input  logic         clk_div2,
  input  logic         rst_div2,

  // Word plan from the dequeue
  input  logic         plan_valid,
  input  logic [1:0]   plan_half_valid,
  input  logic [3:0]   plan_half_type,
  input  logic [1:0]   plan_half_header,
  input  logic [1:0]   plan_half_lane,
  input  logic [3:0]   plan_half_select,
  input  logic [5:0]   plan_half_bytes,
  input  logic [1:0]   plan_half_open,
  input  logic [43:0]  plan_half_fields,

  // Queue read data
  input  logic [127:0] qr_data_a,
  input  logic [127:0] qr_data_b,
  input  logic         qr_data_valid,

  // Assembled words to the output stage
  output logic         word_valid,
  output logic [1:0]   word_half_valid,
  output logic [3:0]   word_half_type,
  output logic [1:0]   word_half_open,
  output logic [127:0] word_data
);

  // The plan is registered at the edge where the queue memory samples the
  // read request, and the data follows two clk_div2 edges later.
  localparam int DELAY     = 2;
  localparam int PLAN_BITS = 2 + 4 + 2 + 2 + 4 + 6 + 2 + 44;

  // --------------------------------------------------------------------------
  // Plan delay
  // --------------------------------------------------------------------------
  logic                 delay_valid [DELAY];
  logic [PLAN_BITS-1:0] delay_plan  [DELAY];

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      for (int i = 0; i < DELAY; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= plan_valid;
      for (int i = 1; i < DELAY; i++) begin
        delay_valid[i] <= delay_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    delay_plan[0] <= {plan_half_valid, plan_half_type, plan_half_header, plan_half_lane,
                      plan_half_select, plan_half_bytes, plan_half_open, plan_half_fields};
    for (int i = 1; i < DELAY; i++) begin
      delay_plan[i] <= delay_plan[i-1];
    end
  end

  logic [1:0]  aligned_half_valid;
  logic [3:0]  aligned_half_type;
  logic [1:0]  aligned_half_header;
  logic [1:0]  aligned_half_lane;
  logic [3:0]  aligned_half_select;
  logic [5:0]  aligned_half_bytes;
  logic [1:0]  aligned_half_open;
  logic [43:0] aligned_half_fields;

  assign {aligned_half_valid, aligned_half_type, aligned_half_header, aligned_half_lane,
          aligned_half_select, aligned_half_bytes, aligned_half_open,
          aligned_half_fields} = delay_plan[DELAY-1];

  // --------------------------------------------------------------------------
  // Half assembly
  // --------------------------------------------------------------------------
  logic [127:0] assembled;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic [63:0] lane;
    logic [2:0]  bytes;
    logic [7:0]  byte_keep;
    logic [63:0] half;

    always_comb begin
      case (aligned_half_select[2*h +: 2])
        2'd0:    lane = qr_data_a[63:0];
        2'd1:    lane = qr_data_a[127:64];
        default: lane = qr_data_b[63:0];
      endcase
    end

    // Zero pad behind the last byte of a partial lane
    assign bytes = aligned_half_bytes[3*h +: 3];

    assign byte_keep = (bytes == 3'd0) ? 8'hff : ~(8'hff << bytes);

    always_comb begin
      if (aligned_half_lane[h]) begin
        for (int b = 0; b < 8; b++) begin
          half[8*b +: 8] = byte_keep[b] ? lane[8*b +: 8] : 8'd0;
        end
      end else if (aligned_half_header[h]) begin
        half = {aligned_half_fields[22*h +: 22], 42'd0};
      end else begin
        half = 64'd0;
      end
    end

    assign assembled[64*h +: 64] = half;
  end

  // --------------------------------------------------------------------------
  // Output word
  // --------------------------------------------------------------------------
  // The output stage registers the word after inserting the header check.
  assign word_valid      = delay_valid[DELAY-1];
  assign word_half_valid = aligned_half_valid;
  assign word_half_type  = aligned_half_type;
  assign word_half_open  = aligned_half_open;
  assign word_data       = assembled;

  // Read data check
  always_ff @(posedge clk_div2) begin
    if (!rst_div2 && delay_valid[DELAY-1] && (aligned_half_lane != 2'b00)) begin
      assert (qr_data_valid)
        else $error("realigner: payload lane without queue read data");
    end
  end

endmodule
