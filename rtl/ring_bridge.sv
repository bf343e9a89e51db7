// Ring to core clock bridge

module ring_bridge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic [15:0]  ring_scrub_interval,
    input  logic [63:0]  ring_inject_data_mask,
    input  logic [15:0]  ring_inject_check_mask,
    input  logic [31:0]  ring_inject_tag_mask,
    input  logic         ring_inject_data_arm,
    input  logic         ring_inject_tag_arm,
    input  logic [6:0]   ring_counter_clear,
    output logic [111:0] ring_counts,
    output logic [1:0]   ring_inject_armed,
    output logic [15:0]  scrub_interval,
    output logic [63:0]  inject_data_mask,
    output logic [15:0]  inject_check_mask,
    output logic [31:0]  inject_tag_mask,
    output logic         inject_data_armed,
    output logic         inject_tag_armed,
    input  logic         inject_data_taken,
    input  logic         inject_tag_taken,
    output logic [6:0]   counter_clear,
    input  logic [111:0] counts
);

    // Ring domain state
    logic         clk_alive_sync;
    logic         ring_link;
    logic [127:0] ring_settings;
    logic [127:0] held_settings;
    logic         resend;
    logic         settings_changed;
    logic         settings_send;
    logic         request_toggle;
    logic         acknowledge_sync;
    logic         settings_idle;
    logic         data_arm_pending;
    logic         tag_arm_pending;
    logic         data_arm_send;
    logic         tag_arm_send;
    logic [3:0]   data_arm_recent;
    logic [3:0]   tag_arm_recent;
    logic         data_arm_toggle;
    logic         tag_arm_toggle;
    logic [6:0]   clear_toggle;
    logic         snapshot_sync;
    logic         snapshot_delayed;
    logic         snapshot_last;

    // Core clock domain state
    logic         ring_link_sync;
    logic [1:0]   settle;
    logic         clk_alive;
    logic         active;
    logic         request_sync;
    logic         request_delayed;
    logic         request_last;
    logic         data_arm_sync;
    logic         data_arm_delayed;
    logic         data_arm_last;
    logic         tag_arm_sync;
    logic         tag_arm_delayed;
    logic         tag_arm_last;
    logic [6:0]   clear_sync;
    logic [6:0]   clear_delayed;
    logic [6:0]   clear_last;
    logic         snapshot_toggle;
    logic         snapshot_acknowledge_sync;
    logic [111:0] snapshot_counts;

    //------------------------------------------------------------------
    // Ring domain
    //------------------------------------------------------------------

    // Watch the core clock domain
    sync_cell u_clk_alive_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(clk_alive),
        .q(clk_alive_sync)
    );

    // Echo its state back, which lets the core side finish its link-up
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_link <= 1'b0;
        end else begin
            ring_link <= clk_alive_sync;
        end
    end

    // Send settings
    sync_cell u_acknowledge_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(request_last),
        .q(acknowledge_sync)
    );

    assign ring_settings = {ring_scrub_interval, ring_inject_data_mask, ring_inject_check_mask, ring_inject_tag_mask};
    assign settings_changed = ring_settings != held_settings;
    assign settings_send = ring_link && request_toggle == acknowledge_sync && (resend || settings_changed);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            resend <= 1'b1;
            request_toggle <= 1'b0;
        end else begin
            resend <= !clk_alive_sync || (resend && !settings_send);
            request_toggle <= request_toggle ^ settings_send;
        end
    end

    // The held copy has no reset, so that a ring reset never changes it under a load in progress
    always_ff @(posedge ring_clk) begin
        if (settings_send) begin
            held_settings <= ring_settings;
        end
    end

    // Send an arm only once the core side has loaded every setting, so that its masks are in place
    assign settings_idle = ring_link && clk_alive_sync && request_toggle == acknowledge_sync && !resend
                        && !settings_changed;
    assign data_arm_send = settings_idle && data_arm_pending;
    assign tag_arm_send = settings_idle && tag_arm_pending;

    // Keep an arm until it is sent, and send it again after link-up if the core side shows a reset
    // within four cycles of the send. The ring side learns of an rst_n assertion up to three
    // cycles late, so an arm sent meanwhile may have met the core side in reset.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            data_arm_pending <= 1'b0;
            tag_arm_pending <= 1'b0;
            data_arm_recent <= 4'd0;
            tag_arm_recent <= 4'd0;
            data_arm_toggle <= 1'b0;
            tag_arm_toggle <= 1'b0;
            clear_toggle <= 7'd0;
        end else begin
            data_arm_pending <= (data_arm_pending && !data_arm_send) || ring_inject_data_arm
                             || (!clk_alive_sync && |data_arm_recent);
            tag_arm_pending <= (tag_arm_pending && !tag_arm_send) || ring_inject_tag_arm
                            || (!clk_alive_sync && |tag_arm_recent);
            data_arm_recent <= {data_arm_recent[2:0], data_arm_send};
            tag_arm_recent <= {tag_arm_recent[2:0], tag_arm_send};
            data_arm_toggle <= data_arm_toggle ^ data_arm_send;
            tag_arm_toggle <= tag_arm_toggle ^ tag_arm_send;
            clear_toggle <= clear_toggle ^ ({7{ring_link}} & ring_counter_clear);
        end
    end

    // Take counter snapshots
    sync_cell u_snapshot_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(snapshot_toggle),
        .q(snapshot_sync)
    );

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            snapshot_delayed <= 1'b0;
            snapshot_last <= 1'b0;
            ring_counts <= 112'd0;
        end else begin
            snapshot_delayed <= snapshot_sync;
            snapshot_last <= snapshot_delayed;
            if (!clk_alive_sync) begin
                ring_counts <= 112'd0;
            end else if (snapshot_delayed != snapshot_last) begin
                ring_counts <= snapshot_counts;
            end
        end
    end

    // Show armed state
    sync_cell u_data_armed_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(inject_data_armed),
        .q(ring_inject_armed[0])
    );

    sync_cell u_tag_armed_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(inject_tag_armed),
        .q(ring_inject_armed[1])
    );

    //------------------------------------------------------------------
    // Core clock domain
    //------------------------------------------------------------------

    // Bring up the link
    sync_cell u_ring_link_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(ring_link),
        .q(ring_link_sync)
    );

    // Wait until the synchronizer has sampled a real value, then until the ring side shows that it saw this reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'd0;
            clk_alive <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            clk_alive <= clk_alive || (settle[1] && !ring_link_sync);
        end
    end

    assign active = clk_alive && ring_link_sync;

    // Receive toggles
    sync_cell u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request_toggle),
        .q(request_sync)
    );

    sync_cell u_data_arm_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(data_arm_toggle),
        .q(data_arm_sync)
    );

    sync_cell u_tag_arm_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(tag_arm_toggle),
        .q(tag_arm_sync)
    );

    for (genvar k = 0; k < 7; k++) begin : g_clear
        sync_cell u_clear_sync (
            .clk(clk),
            .rst_n(rst_n),
            .d(clear_toggle[k]),
            .q(clear_sync[k])
        );
    end

    // Delay each toggle one flop beyond the link synchronizer. A ring reset
    // then always makes the core side inactive before its toggle edges arrive.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_delayed <= 1'b0;
            request_last <= 1'b0;
            data_arm_delayed <= 1'b0;
            data_arm_last <= 1'b0;
            tag_arm_delayed <= 1'b0;
            tag_arm_last <= 1'b0;
            clear_delayed <= 7'd0;
            clear_last <= 7'd0;
        end else begin
            request_delayed <= request_sync;
            request_last <= request_delayed;
            data_arm_delayed <= data_arm_sync;
            data_arm_last <= data_arm_delayed;
            tag_arm_delayed <= tag_arm_sync;
            tag_arm_last <= tag_arm_delayed;
            clear_delayed <= clear_sync;
            clear_last <= clear_delayed;
        end
    end

    // Load settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_interval <= 16'd0;
            inject_data_mask <= 64'd0;
            inject_check_mask <= 16'd0;
            inject_tag_mask <= 32'd0;
        end else if (!active) begin
            scrub_interval <= 16'd0;
            inject_data_mask <= 64'd0;
            inject_check_mask <= 16'd0;
            inject_tag_mask <= 32'd0;
        end else if (request_delayed != request_last) begin
            {scrub_interval, inject_data_mask, inject_check_mask, inject_tag_mask} <= held_settings;
        end
    end

    // Arm injections and pulse clears
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_data_armed <= 1'b0;
            inject_tag_armed <= 1'b0;
            counter_clear <= 7'd0;
        end else begin
            if (!active) begin
                inject_data_armed <= 1'b0;
            end else if (data_arm_delayed != data_arm_last) begin
                inject_data_armed <= 1'b1;
            end else if (inject_data_taken) begin
                inject_data_armed <= 1'b0;
            end

            if (!active) begin
                inject_tag_armed <= 1'b0;
            end else if (tag_arm_delayed != tag_arm_last) begin
                inject_tag_armed <= 1'b1;
            end else if (inject_tag_taken) begin
                inject_tag_armed <= 1'b0;
            end

            counter_clear <= {7{active}} & (clear_delayed ^ clear_last);
        end
    end

    // Capture counter snapshots
    sync_cell u_snapshot_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(snapshot_last),
        .q(snapshot_acknowledge_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_toggle <= 1'b0;
        end else if (active && snapshot_toggle == snapshot_acknowledge_sync) begin
            snapshot_toggle <= !snapshot_toggle;
        end
    end

    always_ff @(posedge clk) begin
        if (active && snapshot_toggle == snapshot_acknowledge_sync) begin
            snapshot_counts <= counts;
        end
    end

endmodule
