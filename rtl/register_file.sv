// Register file: the core side of the register port, with every register and status counter.
module register_file (
  input  logic              clk,
  input  logic              rst_n,

  // ACCESS
  input  logic              request,
  input  logic              access_write,
  input  logic [15:0]       access_address,
  input  logic [31:0]       access_write_data,
  output logic              acknowledge,
  output logic [31:0]       read_data,

  // DESCRIPTORS
  output logic [16:0]       desc_g,
  output logic [31:0]       desc_q,
  output logic [4:0]        desc_c,
  output logic [2:0]        desc_log2m,
  output logic              desc_push,
  output logic              overflow_clear,
  input  logic [2:0]        queue_count,
  input  logic              queue_overflow,

  // CONFIGURATION
  output logic [7:0]        tx_gap,
  output logic [11:0]       replay_timeout,

  // PORT STATUS
  input  logic [3:0]        link_up,
  input  logic [3:0]        locked,
  input  logic [3:0][1:0]   link_code,
  input  logic [3:0]        link_down_event,
  input  logic [3:0]        replay_event,
  input  logic [3:0]        crc_error_event,

  // TILE STATUS
  input  logic              tile_drained,
  input  logic              tile_drained_lost,
  input  logic [1:0][1:0]   slot_state,
  input  logic [11:0]       drain_tile
);

  localparam logic [15:0] ID_ADDRESS             = 16'h0000;
  localparam logic [15:0] DESC_G_ADDRESS         = 16'h0010;
  localparam logic [15:0] DESC_Q_ADDRESS         = 16'h0011;
  localparam logic [15:0] DESC_TILE_ADDRESS      = 16'h0012;
  localparam logic [15:0] DESC_PUSH_ADDRESS      = 16'h0013;
  localparam logic [15:0] DESC_STATUS_ADDRESS    = 16'h0014;
  localparam logic [15:0] TX_GAP_ADDRESS         = 16'h0020;
  localparam logic [15:0] REPLAY_TIMEOUT_ADDRESS = 16'h0021;
  localparam logic [15:0] PORT_STATUS_ADDRESS    = 16'h0030;
  localparam logic [15:0] TILE_STATUS_ADDRESS    = 16'h0040;
  localparam logic [15:0] SLOT_STATUS_ADDRESS    = 16'h0041;

  localparam logic [31:0] ID_VALUE = 32'h1DC0_0001;

  logic              access;
  logic              write_strobe;
  logic [3:0]        port_clear;
  logic              tile_clear;
  logic [3:0][7:0]   link_down_count;
  logic [3:0][7:0]   replay_count;
  logic [3:0][7:0]   crc_error_count;
  logic [15:0]       tiles_drained;
  logic [15:0]       tiles_lost;
  logic [3:0][31:0]  port_status;
  logic [31:0]       read_next;

  // HANDSHAKE
  // The access is made in the first cycle that the synchronized request is
  // seen, and the acknowledge follows the request one cycle later.
  assign access       = request & ~acknowledge;
  assign write_strobe = access & access_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request;
  end

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_g         <= 17'd1;
      desc_q         <= '0;
      desc_c         <= '0;
      desc_log2m     <= '0;
      tx_gap         <= '0;
      replay_timeout <= 12'd256;
    end else if (write_strobe) begin
      case (access_address)
        DESC_G_ADDRESS: begin
          desc_g <= access_write_data[16:0];
        end
        DESC_Q_ADDRESS: begin
          desc_q <= access_write_data;
        end
        DESC_TILE_ADDRESS: begin
          desc_c     <= access_write_data[4:0];
          desc_log2m <= access_write_data[10:8];
        end
        TX_GAP_ADDRESS: begin
          tx_gap <= access_write_data[7:0];
        end
        REPLAY_TIMEOUT_ADDRESS: begin
          replay_timeout <= access_write_data[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign desc_push      = write_strobe & (access_address == DESC_PUSH_ADDRESS);
  assign overflow_clear = write_strobe & (access_address == DESC_STATUS_ADDRESS) & access_write_data[8];

  // PORT COUNTERS
  // A clear wins over an event in the same cycle. Counters stop at 255.
  always_comb begin
    for (int port = 0; port < 4; port++)
      port_clear[port] = write_strobe & (access_address == PORT_STATUS_ADDRESS + 16'(port));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_down_count <= '0;
      replay_count    <= '0;
      crc_error_count <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (port_clear[port]) begin
          link_down_count[port] <= '0;
          replay_count[port]    <= '0;
          crc_error_count[port] <= '0;
        end else begin
          if (link_down_event[port] && link_down_count[port] != 8'hFF)
            link_down_count[port] <= link_down_count[port] + 8'd1;
          if (replay_event[port] && replay_count[port] != 8'hFF)
            replay_count[port] <= replay_count[port] + 8'd1;
          if (crc_error_event[port] && crc_error_count[port] != 8'hFF)
            crc_error_count[port] <= crc_error_count[port] + 8'd1;
        end
      end
    end
  end

  // TILE COUNTERS
  assign tile_clear = write_strobe & (access_address == TILE_STATUS_ADDRESS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_drained <= '0;
      tiles_lost    <= '0;
    end else if (tile_clear) begin
      tiles_drained <= '0;
      tiles_lost    <= '0;
    end else begin
      if (tile_drained)
        tiles_drained <= tiles_drained + 16'd1;
      if (tile_drained_lost)
        tiles_lost <= tiles_lost + 16'd1;
    end
  end

  // READ
  always_comb begin
    for (int port = 0; port < 4; port++)
      port_status[port] = {crc_error_count[port], replay_count[port], link_down_count[port], 4'd0, link_code[port], locked[port], link_up[port]};
  end

  always_comb begin
    case (access_address)
      ID_ADDRESS:                     read_next = ID_VALUE;
      DESC_G_ADDRESS:                 read_next = {15'd0, desc_g};
      DESC_Q_ADDRESS:                 read_next = desc_q;
      DESC_TILE_ADDRESS:              read_next = {21'd0, desc_log2m, 3'd0, desc_c};
      DESC_STATUS_ADDRESS:            read_next = {23'd0, queue_overflow, 5'd0, queue_count};
      TX_GAP_ADDRESS:                 read_next = {24'd0, tx_gap};
      REPLAY_TIMEOUT_ADDRESS:         read_next = {20'd0, replay_timeout};
      PORT_STATUS_ADDRESS:            read_next = port_status[0];
      PORT_STATUS_ADDRESS + 16'd1:    read_next = port_status[1];
      PORT_STATUS_ADDRESS + 16'd2:    read_next = port_status[2];
      PORT_STATUS_ADDRESS + 16'd3:    read_next = port_status[3];
      TILE_STATUS_ADDRESS:            read_next = {tiles_lost, tiles_drained};
      SLOT_STATUS_ADDRESS:            read_next = {12'd0, drain_tile, 4'd0, slot_state[1], slot_state[0]};
      default:                        read_next = '0;
    endcase
  end

  // The read data are held until the next access, which comes only after
  // the register clock side has taken them.
  always_ff @(posedge clk) begin
    if (access)
      read_data <= read_next;
  end

endmodule
