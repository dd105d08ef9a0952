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

  logic [2:0][15:0][31:0] entry;             // beats behind the head
  logic [1:0]             write_pointer;
  logic [3:0][1:0]        read_pointer;      // a copy per column
  logic [1:0]             waiting;           // beats in the entries
  logic [2:0]             count;             // beats held or in flight
  logic                   leave;
  logic                   take;
  logic                   moves;

  function automatic logic [1:0] next_entry(input logic [1:0] pointer);
    return pointer == 2'd2 ? 2'd0 : pointer + 2'd1;
  endfunction

  // ENTRIES
  // Every beat is written into the next entry, and one that goes straight
  // to the head is passed over by the read pointer, so that the entries'
  // write enables never wait for sp_out_ready.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (beat_valid && write_pointer == 2'(slot))
        entry[slot] <= beat_data;
    end
  end

  // HEAD
  // sp_out_data leaves from the head register. sp_out_ready comes late in
  // the cycle and selects only whether the head loads, and moves the
  // pointers and counts.
  assign leave = sp_out_valid & sp_out_ready;
  assign take  = ~sp_out_valid | sp_out_ready;
  assign moves = take & ((waiting != 2'd0) | beat_valid);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (moves)
        sp_out_data[lane] <= waiting != 2'd0 ? entry[read_pointer[lane % 4]][lane] : beat_data[lane];
    end
  end

  // POINTERS AND COUNTS
  // The drain sees the count a cycle later, and a beat issued in that cycle
  // still finds room because the count includes it from issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      waiting       <= '0;
      count         <= '0;
      sp_out_valid  <= 1'b0;
    end else begin
      if (beat_valid)
        write_pointer <= next_entry(write_pointer);
      for (int column = 0; column < 4; column++) begin
        if (moves)
          read_pointer[column] <= next_entry(read_pointer[column]);
      end
      waiting      <= waiting + {1'b0, beat_valid} - {1'b0, moves};
      count        <= count + {2'd0, drain_issue} - {2'd0, leave};
      sp_out_valid <= ~take | moves;
    end
  end

  assign beat_space = ~count[2];

endmodule
