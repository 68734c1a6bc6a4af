// Four-state check after reset

`timescale 1ns/1ps

module gmtt_xcheck_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic checking = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;

  always #0.5 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  // control outputs
  logic [3:0] req_ready;
  logic [3:0] rsp_valid;
  logic host_rd_req_valid;
  logic host_rd_rsp_ready;
  logic cmd_ready;
  logic cmd_cpl_valid;
  logic ring_out_valid;
  logic mbist_done;
  logic mbist_fail;
  logic scan_phase_out;

  gmtt_top dut (
    .te0_req_valid(1'b0), .te0_req_ready(req_ready[0]), .te0_req_key('0), .te0_req_offset('0), .te0_req_length('0), .te0_req_op('0), .te0_req_tag('0),
    .te1_req_valid(1'b0), .te1_req_ready(req_ready[1]), .te1_req_key('0), .te1_req_offset('0), .te1_req_length('0), .te1_req_op('0), .te1_req_tag('0),
    .te2_req_valid(1'b0), .te2_req_ready(req_ready[2]), .te2_req_key('0), .te2_req_offset('0), .te2_req_length('0), .te2_req_op('0), .te2_req_tag('0),
    .te3_req_valid(1'b0), .te3_req_ready(req_ready[3]), .te3_req_key('0), .te3_req_offset('0), .te3_req_length('0), .te3_req_op('0), .te3_req_tag('0),
    .te0_rsp_valid(rsp_valid[0]), .te0_rsp_addr(), .te0_rsp_length(), .te0_rsp_last(), .te0_rsp_fault(), .te0_rsp_status(), .te0_rsp_tag(),
    .te1_rsp_valid(rsp_valid[1]), .te1_rsp_addr(), .te1_rsp_length(), .te1_rsp_last(), .te1_rsp_fault(), .te1_rsp_status(), .te1_rsp_tag(),
    .te2_rsp_valid(rsp_valid[2]), .te2_rsp_addr(), .te2_rsp_length(), .te2_rsp_last(), .te2_rsp_fault(), .te2_rsp_status(), .te2_rsp_tag(),
    .te3_rsp_valid(rsp_valid[3]), .te3_rsp_addr(), .te3_rsp_length(), .te3_rsp_last(), .te3_rsp_fault(), .te3_rsp_status(), .te3_rsp_tag(),
    .host_rd_req_valid(host_rd_req_valid), .host_rd_req_ready(1'b1), .host_rd_req_addr(), .host_rd_req_tag(),
    .host_rd_rsp_valid(1'b0), .host_rd_rsp_ready(host_rd_rsp_ready), .host_rd_rsp_data('0), .host_rd_rsp_tag('0), .host_rd_rsp_error(1'b0),
    .cmd_valid(1'b0), .cmd_ready(cmd_ready), .cmd_data('0),
    .cmd_cpl_valid(cmd_cpl_valid), .cmd_cpl_tag(), .cmd_cpl_status(),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(1'b0), .ring_in_data('0),
    .ring_out_valid(ring_out_valid), .ring_out_data(),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(), .scan_phase_out(scan_phase_out),
    .mbist_en(1'b0), .mbist_done(mbist_done), .mbist_fail(mbist_fail),
    .core_clk(core_clk), .core_rst_n(core_rst_n)
  );

  // Control outputs of every slice, read at its ports, which the RTL and the netlists both have
  wire [16:0] slice_control [8];

`define SLICE_CONTROL(index) \
  assign slice_control[index] = {dut.u_slice``index.ready, dut.u_slice``index.req_credit, dut.u_slice``index.rsp_valid, \
                                 dut.u_slice``index.fetch_valid, dut.u_slice``index.fill_credit, dut.u_slice``index.inv_done, \
                                 dut.u_slice``index.mbist_done, dut.u_slice``index.mbist_fail, dut.u_slice``index.mbist_mem_fail, \
                                 dut.u_slice``index.event_fault, dut.u_slice``index.event_fetch, dut.u_slice``index.event_parity};

  `SLICE_CONTROL(0)
  `SLICE_CONTROL(1)
  `SLICE_CONTROL(2)
  `SLICE_CONTROL(3)
  `SLICE_CONTROL(4)
  `SLICE_CONTROL(5)
  `SLICE_CONTROL(6)
  `SLICE_CONTROL(7)

  // count unknown control outputs
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({req_ready, rsp_valid, host_rd_req_valid, host_rd_rsp_ready, cmd_ready, cmd_cpl_valid,
                      ring_out_valid, mbist_done, mbist_fail, scan_phase_out})) begin
        unknown_count++;
        if (unknown_count <= 5) begin
          $display("XCHECK unknown at %0t: ready %b rsp %b host %b%b cmd %b%b ring %b mbist %b%b phase %b", $time,
                   req_ready, rsp_valid, host_rd_req_valid, host_rd_rsp_ready, cmd_ready, cmd_cpl_valid,
                   ring_out_valid, mbist_done, mbist_fail, scan_phase_out);
        end
      end
      for (int slice = 0; slice < 8; slice++) begin
        if ($isunknown(slice_control[slice])) begin
          unknown_count++;
          if (unknown_count <= 5) begin
            $display("XCHECK unknown at %0t: slice %0d ready, credits, valids, done, MBIST and events %b", $time,
                     slice, slice_control[slice]);
          end
        end
      end
    end
  end

  // number of unknown control bits, top and slices
  function automatic int unknown_bits();
    logic [15:0] top_control;
    int count = 0;
    top_control = {req_ready, rsp_valid, host_rd_req_valid, host_rd_rsp_ready, cmd_ready, cmd_cpl_valid, ring_out_valid,
                   mbist_done, mbist_fail, scan_phase_out};
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      count += $isunknown(top_control[bit_index]);
    end
    for (int slice = 0; slice < 8; slice++) begin
      for (int bit_index = 0; bit_index < 17; bit_index++) begin
        count += $isunknown(slice_control[slice][bit_index]);
      end
    end
    return count;
  endfunction

  // apply both resets, then watch the idle block through its SRAM clear
  initial begin
    $display("XCHECK resets asserted");
    #0.25;
    $display("XCHECK %0d of 152 control bits unknown before the first clock edge", unknown_bits());
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("XCHECK resets released at %0t", $time);
    repeat (8) @(posedge core_clk);
    checking = 1'b1;
    repeat (2000) @(posedge core_clk);
    checking = 1'b0;
    $display("XCHECK %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_count);
    if (unknown_count == 0 && checked_cycles > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
