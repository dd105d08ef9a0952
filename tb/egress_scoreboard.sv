module egress_scoreboard (
  input logic core_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import gamboge_idx_ref::*;
  import gamboge_idx_tb_pkg::*;

  localparam int RESOLVE_LIMIT = 20000;   // core cycles a drained tile may wait for its records

  typedef struct {
    int          epoch;
    int          tile;
    int          generation;
    descriptor_t desc;
    longint      done_edge;
  } tile_job_t;

  logic [511:0] assembling [$];
  int           assembling_epoch;
  tile_job_t    jobs [$];
  logic [511:0] job_beats [$];
  int           waited;

  initial begin
    assembling_epoch = 0;
    waited = 0;
  end

  // A port's share is final once every flit is acknowledged, or once the far link has
  // gone down after the last send (the design then aborts or skips the rest).
  function automatic bit resolved(input tile_job_t job);
    tile_record_t record;
    int           key;
    for (int port = 0; port < 4; port++) begin
      key = record_key(port, job.tile);
      if (!tile_records.exists(key))
        continue;
      record = tile_records[key];
      if (record.epoch != job.epoch || record.acked == '1)
        continue;
      if (record.last_send_down != far_status[port].down_count || record.dropped)
        continue;
      return 0;
    end
    return 1;
  endfunction

  function automatic void check_job(input tile_job_t job);
    tile_record_t record [4];
    bit           usable [4];
    bit           definite;
    bit           unsure;
    bit           seen [2048];
    realtime      last_capture;
    bit           all_single;
    int           port;
    int           flit;
    int           position;
    logic [31:0]  value;
    logic [31:0]  actual;

    definite = 0;
    unsure = 0;
    last_capture = 0.0;
    all_single = 1;
    for (int p = 0; p < 4; p++) begin
      usable[p] = tile_records.exists(record_key(p, job.tile));
      if (usable[p])
        record[p] = tile_records[record_key(p, job.tile)];
      usable[p] = usable[p] && record[p].epoch == job.epoch;
      if (!usable[p] || record[p].sent != '1 || record[p].cut)
        definite = 1;
      else if (record[p].acked != '1)
        unsure = 1;
      if (usable[p] && record[p].last_capture > last_capture)
        last_capture = record[p].last_capture;
      if (!usable[p] || record[p].sends_of_last != 1)
        all_single = 0;
    end

    for (int x = 0; x < TILE_ELEMENTS; x++)
      seen[x] = 0;
    for (int element = 0; element < TILE_ELEMENTS; element++) begin
      port = (element >> 2) & 3;
      flit = element >> 4;
      position = egress_position(job.desc.g, job.desc.q0, element);
      if (seen[position])
        fail($sformatf("reference model placed two elements at position %0d", position));
      seen[position] = 1;
      if (!usable[port] || !record[port].acked[flit]) begin
        positions_skipped++;
        continue;
      end
      value = element_value(seed, job.tile, element, q_min);
      if (negated(job.desc.g, job.desc.q0, element))
        value = negate(value, job.desc.q);
      actual = job_beats[egress_beat_of(position)][32 * egress_lane_of(position) +: 32];
      if (actual !== value && verbose)
        note($sformatf("record of port %0d tile %0d: epoch %0d sent %h acked %h last_send_down %0d down %0d dropped %0d",
                       port, job.tile, record[port].epoch, record[port].sent, record[port].acked,
                       record[port].last_send_down, far_status[port].down_count, record[port].dropped));
      if (actual !== value)
        fail($sformatf("egress tile %0d beat %0d lane %0d is %h, expected %h (element %0d from port %0d flit %0d, g %0d, q0 %0d, q %h)",
                       job.tile, egress_beat_of(position), egress_lane_of(position), actual, value,
                       element, port, flit, job.desc.g, job.desc.q0, job.desc.q));
      positions_checked++;
    end

    if (job.epoch == dut_epoch && job.generation == tile_status_generation) begin
      if (definite)
        lost_low++;
      if (definite || unsure)
        lost_high++;
    end
    if (all_single && !definite && !unsure && job.epoch == dut_epoch)
      turnaround[job.tile] = int'(job.done_edge - core_edges_until(last_capture));
    tiles_checked++;
  endfunction

  always @(posedge core_clk) begin
    egress_beat_t beat;
    tile_job_t    job;

    if (assembling_epoch != dut_epoch) begin
      assembling.delete();
      assembling_epoch = dut_epoch;
    end

    // ASSEMBLE TILES
    while (egress_queue.size() > 0) begin
      beat = egress_queue.pop_front();
      if (beat.epoch != assembling_epoch)
        continue;
      assembling.push_back(beat.data);
      egress_beats++;
      if (assembling.size() == TILE_FLITS) begin
        if (egress_tiles_done >= descriptors.size())
          fail($sformatf("egress tile %0d drained with only %0d descriptors pushed", egress_tiles_done,
                         descriptors.size()));
        job.epoch = beat.epoch;
        job.tile = egress_tiles_done;
        job.generation = tile_status_generation;
        job.desc = descriptors[egress_tiles_done];
        job.done_edge = beat.edge_count;
        jobs.push_back(job);
        foreach (assembling[b])
          job_beats.push_back(assembling[b]);
        assembling.delete();
        last_beat_time[egress_tiles_done] = beat.stamp;
        last_beat_edge[egress_tiles_done] = beat.edge_count;
        egress_tiles_done++;
        tiles_drained_since_clear++;
      end
    end

    // CHECK IN ORDER
    while (jobs.size() > 0 && resolved(jobs[0])) begin
      check_job(jobs[0]);
      void'(jobs.pop_front());
      for (int b = 0; b < TILE_FLITS; b++)
        void'(job_beats.pop_front());
      waited = 0;
    end
    if (jobs.size() > 0) begin
      waited++;
      if (waited > RESOLVE_LIMIT)
        fail($sformatf("egress tile %0d drained while a far die still waits for its acknowledgements",
                       jobs[0].tile));
    end
    jobs_pending = jobs.size();
  end

endmodule
