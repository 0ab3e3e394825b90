// Power-up bench of the rate dematcher: random register contents, a long reset, idle inputs.
module rx_power_tb;
  import harq_pkg::*;

  localparam int RESET_CYCLES = 30;
  localparam int IDLE_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = !clk;

  // DUT
  logic [DM_LLRS*LLR_W-1:0] dm_tdata;
  logic dm_tvalid;
  logic dm_tready;
  logic dm_tlast;
  logic [USER_W-1:0] dm_tuser;
  rx_job_t rx_job;
  logic rx_job_valid;
  logic rx_job_ready;
  logic [SLICES-1:0] cmb_valid;
  logic [SLICES-1:0] cmb_ready;
  logic [SLICES-1:0][ADDR_W-1:0] cmb_addr;
  logic [SLICES-1:0][1:0] cmb_slot;
  logic [SLICES-1:0][CMB_W-1:0] cmb_data;
  deliver_job_t deliver_job;
  logic deliver_job_valid;
  logic deliver_job_ready;
  logic rx_skip;
  logic err_len;
  logic err_cb;
  logic [CB_W-1:0] err_code_cb;
  logic aligned;

  harq_rx_dematch dut (.*);

  // IDLE INPUTS
  assign dm_tdata = '0;
  assign dm_tvalid = 1'b0;
  assign dm_tlast = 1'b0;
  assign dm_tuser = '0;
  assign rx_job = '0;
  assign rx_job_valid = 1'b0;
  assign cmb_ready = '1;
  assign deliver_job_ready = 1'b1;

  // The assertions of the design end the run at their first failure. After the release no
  // output may move.
  int failures = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (cmb_valid != '0 || deliver_job_valid || rx_skip || err_len || err_cb) begin
        $display("FAIL output active after reset: cmb_valid %b deliver %b skip %b len %b cb %b",
                 cmb_valid, deliver_job_valid, rx_skip, err_len, err_cb);
        failures++;
      end
    end
    if (failures == 0) $display("PASS");
    $finish;
  end

endmodule
