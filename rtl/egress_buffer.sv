// Egress buffer: four beats in flops between the read rotator and the scratchpad.
module egress_buffer (
  input  logic              clk,
  input  logic              rst_n,

  // DRAIN
  input  logic              drain_issue,
  output logic              beat_space,      // fewer than four beats held or in flight
  input  logic              beat_valid,
  input  logic [15:0][31:0] beat_data,

  // SCRATCHPAD
  output logic              sp_out_valid,
  output logic [15:0][31:0] sp_out_data,
  input  logic              sp_out_ready
);

  logic [3:0][15:0][31:0] entry;
  logic [1:0]             write_pointer;
  logic [3:0][1:0]        read_pointer;      // a copy per column
  logic [2:0]             count;             // beats held or in flight
  logic [2:0]             held;
  logic [2:0]             held_next;
  logic                   leave;

  // STORAGE
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (beat_valid && write_pointer == 2'(slot))
        entry[slot] <= beat_data;
    end
  end

  // HEAD
  // Lanes k with k mod 4 = p lie in column p, and each column selects its
  // lanes with its own copy of the read pointer.
  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      sp_out_data[lane] = entry[read_pointer[lane % 4]][lane];
  end

  // POINTERS AND COUNTS
  // sp_out_ready comes late in the cycle and moves only the read pointers and
  // the counts. The drain sees the count a cycle later, and a beat issued in
  // that cycle still finds an entry because the count includes it from issue.
  assign leave     = sp_out_valid & sp_out_ready;
  assign held_next = held + {2'd0, beat_valid} - {2'd0, leave};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      held          <= '0;
      sp_out_valid  <= 1'b0;
    end else begin
      if (beat_valid)
        write_pointer <= write_pointer + 2'd1;
      for (int column = 0; column < 4; column++) begin
        if (leave)
          read_pointer[column] <= read_pointer[column] + 2'd1;
      end
      count        <= count + {2'd0, drain_issue} - {2'd0, leave};
      held         <= held_next;
      sp_out_valid <= held_next != 3'd0;
    end
  end

  assign beat_space = ~count[2];

endmodule
