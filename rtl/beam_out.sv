// ---------------------------------------------------------------------------
// beam_out.sv  Beam word FIFO and valid/ready port
// ---------------------------------------------------------------------------

module beam_out (
  input  logic        clk,
  input  logic        rst_n,

  // beam words from the engine
  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  logic [31:0] word_data,

  // output port
  output logic [31:0] beam_data,
  output logic [1:0]  beam_index,
  output logic        beam_valid,
  input  logic        beam_ready,

  output logic        overflow_event,
  output logic        cell_event
);

  localparam int DEPTH = 32;

  // ==========================================================================
  // Cell admission
  // ==========================================================================

  logic [5:0] fill;
  logic       first_word;
  logic       cell_refused;
  logic       dropping;
  logic       push;
  logic       pop;

  assign first_word   = word_valid & (word_index == 2'd0);
  assign cell_refused = fill > 6'(DEPTH - 4);
  assign push         = word_valid & (first_word ? ~cell_refused : ~dropping);
  assign pop          = beam_valid & beam_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping       <= 1'b0;
      overflow_event <= 1'b0;
      cell_event     <= 1'b0;
    end else begin
      if (first_word) begin
        dropping <= cell_refused;
      end
      overflow_event <= first_word & cell_refused;
      cell_event     <= first_word;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // The word on the port keeps its entry until it is taken. The output
  // register is therefore not a 33rd place.
  logic [33:0] entry [DEPTH];
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic [4:0]  read_next;

  assign read_next = read_ptr + 5'd1;

  logic [5:0] fill_pushed;

  assign fill_pushed = fill + 6'(push);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= {word_index, word_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr  <= 5'd0;
      fill      <= 6'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (pop) begin
        read_ptr <= read_next;
      end
      // beam_ready arrives late from its port, so it selects between
      // the two counts instead of entering the sum
      fill <= pop ? fill_pushed - 6'd1 : fill_pushed;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // beam_ready only enables the load of the following word, to keep the
  // path from the port short. The data outputs keep the last word when the
  // FIFO runs empty.
  logic [33:0] following;

  assign following = (fill == 6'd1) ? {word_index, word_data} : entry[read_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_index <= 2'd0;
      beam_data  <= 32'd0;
    end else begin
      beam_valid <= push | (fill > 6'd1) | (beam_valid & ~beam_ready);
      if (!beam_valid) begin
        if (push) begin
          {beam_index, beam_data} <= {word_index, word_data};
        end
      end else if (beam_ready && (fill > 6'd1 || push)) begin
        {beam_index, beam_data} <= following;
      end
    end
  end

endmodule
