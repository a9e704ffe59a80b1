        // CORE RESET OVER A FRAME START
        // The third frame start after a core reset refreshes ring row 2, which tiles 0
        // and 1 own. The core reset pin falls +reset_delay core cycles after that
        // frame's first header beat is taken, and the next frame is offered from the
        // first cycle after the reset ends.
        task test_reset_refresh();
            int     delay;
            longint beats_before;
            pose_t  pose;
            int     pixels[$];
            beat_t  first[$];
            beat_t  waiting[$];

            delay = 0;
            void'($value$plusargs("reset_delay=%d", delay));
            start_road(400.0);
            for (int frame = 0; frame < 2; frame++) begin
                next_road_frame();
                wait_quiet();
            end

            beats_before = beats_accepted;
            next_road_frame();
            wait (beats_accepted > beats_before);
            repeat (delay) @(negedge core_clk);

            vehicle_x += 1.3;
            vehicle_row_base = longint'($floor(vehicle_x + scene_near));
            road_frame(vehicle_x, 0.0, 32.0, vehicle_row_base, pose, pixels);
            waiting = disp_queue;
            disp_queue.delete();
            push_frame(pose, pixels);
            first = disp_queue;
            disp_queue = waiting;
            reset_pulse(1'b1, 1'b0, first, 3);
            wait_core_ready();
            wait_quiet();

            for (int frame = 0; frame < 3; frame++) begin
                next_road_frame();
                wait_quiet();
            end
        endtask
