package elevation_model;

    // CORE COPY OF THE CALIBRATION
    typedef struct {
        longint focal_baseline;     // [23:0]
        longint baseline;           // [15:0]
        longint cx;                 // [11:0]
        longint cy;                 // [11:0]
        longint image_width;        // [11:0]
        longint weight_gain;        // [11:0]
        longint min_disparity;      // [15:0]
        longint ref_variance;       // [23:0]
        int     track[2];           // [5:0] each
    } calibration_t;

    // HEADER FIELDS
    typedef struct {
        longint rotation[3][3];     // signed Q1.14
        longint row_base;           // 16 bits, unsigned
        longint translation[3];     // signed, 1/256 cell
    } pose_t;

    // POINT WORD PAYLOAD
    typedef struct {
        int     ring_row;
        int     col;
        bit     void_r1;
        bit     void_c1;
        int     fx;
        int     fy;
        int     w_range;
        longint h;
    } point_t;

    localparam longint WEIGHT_MAX = (64'sd1 << 20) - 1;

    const int DECAY_FACTOR[32] = '{
        256, 235, 215, 197, 181, 166, 152, 140, 128, 117, 108, 99, 91, 83, 76, 70,
        64, 59, 54, 49, 45, 41, 38, 35, 32, 29, 27, 25, 23, 21, 19, 17
    };

    // REGISTER FIELDS TO CALIBRATION
    function automatic calibration_t calibration_from_registers(
        input logic [31:0] focal_baseline,
        input logic [31:0] baseline,
        input logic [31:0] principal,
        input logic [31:0] image_width,
        input logic [31:0] weight_gain,
        input logic [31:0] min_disparity,
        input logic [31:0] ref_variance,
        input logic [31:0] track_columns
    );
        calibration_t c;
        c.focal_baseline = longint'(focal_baseline[23:0]);
        c.baseline       = longint'(baseline[15:0]);
        c.cx             = longint'(principal[11:0]);
        c.cy             = longint'(principal[27:16]);
        c.image_width    = longint'(image_width[11:0]);
        c.weight_gain    = longint'(weight_gain[11:0]);
        c.min_disparity  = longint'(min_disparity[15:0]);
        c.ref_variance   = longint'(ref_variance[23:0]);
        c.track[0]       = int'(track_columns[5:0]);
        c.track[1]       = int'(track_columns[13:8]);
        return c;
    endfunction

    function automatic longint clamp(input longint x, input longint lo, input longint hi);
        if (x < lo)
            return lo;
        if (x > hi)
            return hi;
        return x;
    endfunction

    // Keeps the low `bits` of x as a two's complement value.
    function automatic longint sign_wrap(input longint x, input int bits);
        longint m;
        m = (64'sd1 << bits) - 1;
        x = x & m;
        if (x >= (64'sd1 << (bits - 1)))
            x = x - (64'sd1 << bits);
        return x;
    endfunction

    // RECIPROCAL
    function automatic longint seed_entry(input int i);
        return (64'sd1 << 43) / (64'sd65536 + 64'sd1024 * i + 64'sd512);
    endfunction

    // Returns the refined reciprocal of the normalized disparity and its shift s.
    function automatic longint reciprocal(input int d, output int s);
        int     p;
        longint m;
        longint seed;
        longint t;
        longint e;
        p = 4;
        for (int b = 15; b >= 4; b--) begin
            if (d[b]) begin
                p = b;
                break;
            end
        end
        s    = 15 - p;
        m    = longint'(d << s) & 64'hFFFF;
        seed = seed_entry(int'((m >> 9) & 63));
        t    = m * seed;
        e    = (64'sd1 << 43) - t;
        return (seed * (e >>> 22)) >>> 20;
    endfunction

    // FRONT-END ARITHMETIC
    // Returns 1 and the point word payload for a surviving pixel, 0 for a dropped one.
    function automatic bit pixel_to_point(
        input  calibration_t c,
        input  pose_t        pose,
        input  longint       u,
        input  longint       v,
        input  int           d,
        output point_t       pt
    );
        longint min_d;
        longint inv;
        int     s;
        longint z;
        longint g;
        longint x;
        longint y;
        longint camera[3];
        longint grid[3];
        longint row;
        longint col;
        longint di;

        pt = '{default: 0};
        min_d = (c.min_disparity > 16) ? c.min_disparity : 16;
        if (d < min_d)
            return 0;

        // triangulation
        inv = reciprocal(d, s);
        z = clamp((c.focal_baseline * inv) >>> (38 - s), 0, (64'sd1 << 24) - 1);
        g = (c.baseline * inv) >>> (30 - s);
        x = clamp(((u - c.cx) * g) >>> 12, -(64'sd1 << 23), (64'sd1 << 23) - 1);
        y = clamp(((v - c.cy) * g) >>> 12, -(64'sd1 << 23), (64'sd1 << 23) - 1);
        camera[0] = x;
        camera[1] = y;
        camera[2] = z;

        // pose
        for (int k = 0; k < 3; k++) begin
            longint sum;
            sum = pose.rotation[k][0] * camera[0] + pose.rotation[k][1] * camera[1]
                + pose.rotation[k][2] * camera[2];
            grid[k] = clamp((sum >>> 14) + pose.translation[k], -(64'sd1 << 31), (64'sd1 << 31) - 1);
        end

        // grid mapping
        row = grid[0] >>> 8;
        col = grid[1] >>> 8;
        if (row < 0 || row > 127 || col < 0 || col > 63)
            return 0;
        pt.fx       = int'((grid[0] >> 4) & 15);
        pt.fy       = int'((grid[1] >> 4) & 15);
        pt.h        = clamp(grid[2], -32768, 32767);
        pt.ring_row = int'((row + pose.row_base) & 127);
        pt.col      = int'(col);
        pt.void_r1  = (row == 127);
        pt.void_c1  = (col == 63);

        // range weight
        di = longint'(d >> 4);
        pt.w_range = int'(clamp((di * di * c.weight_gain) >> 16, 1, 255));
        return 1;
    endfunction

    // One footprint corner for tile {pr, pc}. Returns 0 when the corner writes nothing.
    function automatic bit point_corner(
        input  point_t pt,
        input  int     pr,
        input  int     pc,
        output int     row,
        output int     col,
        output longint w
    );
        int  a;
        int  b;
        bit  row_plus;
        bit  col_plus;
        if ((pt.ring_row & 1) == pr) begin
            row      = pt.ring_row;
            a        = 16 - pt.fx;
            row_plus = 0;
        end else begin
            row      = (pt.ring_row + 1) & 127;
            a        = pt.fx;
            row_plus = 1;
        end
        if ((pt.col & 1) == pc) begin
            col      = pt.col;
            b        = 16 - pt.fy;
            col_plus = 0;
        end else begin
            col      = pt.col + 1;
            b        = pt.fy;
            col_plus = 1;
        end
        w = (longint'(pt.w_range) * a * b) >> 4;
        if ((row_plus && pt.void_r1) || (col_plus && pt.void_c1) || w == 0)
            return 0;
        return 1;
    endfunction

    // READOUT ARITHMETIC
    // The height divides the stored sum by the stored weight, the variance uses the
    // weight decayed to the current frame.
    function automatic logic [31:0] profile_entry(input longint sum, input longint weight,
                                                  input longint decayed_weight,
                                                  input longint ref_variance);
        longint height;
        longint variance;
        if (weight == 0)
            return 32'h8000_FFFF;
        height   = clamp(sum / weight, -32767, 32767);
        variance = clamp(ref_variance / decayed_weight, 0, 16'hFFFE);
        return {height[15:0], variance[15:0]};
    endfunction

    typedef enum int {
        INPUT_NO_HEADER,    // no header since reset
        INPUT_BETWEEN,      // after a frame's END
        INPUT_HEADER,       // header beats 1 to 7 received
        INPUT_FRAME         // after START
    } input_state_t;

    // ACCUMULATOR STATE AND FRAME HANDLING
    class accumulator_model;
        // grid (sizes held in variables, so that Verilator keeps the loops rolled)
        int     rows;
        int     columns;
        longint cell_sum[128][64];
        longint cell_weight[128][64];
        int     cell_age[128][64];
        // The same cells in real arithmetic: exact decay by k[d] / 256, an exact half
        // where the cell halves, and no rounding, for the comparison at each readout.
        real    exact_sum[128][64];
        real    exact_weight[128][64];
        int     frame_counter;

        // dispatch
        bit     row_base_known;
        longint row_base_old;
        int     refresh_row;

        // front end
        calibration_t calibration;
        pose_t        header;
        input_state_t state;
        int           header_count;
        longint       frame_row_base;
        longint       u;
        longint       v;
        int           frame_pixels;

        // requests waiting for the next frame boundary
        bit           config_waiting;
        calibration_t config_next;
        bit           mbist_waiting;

        // expected profile beats, 128 per frame
        logic [63:0]  expected[$];
        int           expected_frame[$];

        // statistics
        int           frames_started;
        int           frames_ended;
        longint       points;
        longint       updates;
        longint       halvings;
        longint       compared_entries;
        longint       distant_entries;     // more than 2 + 2 % from the exact mean
        real          worst_deviation;
        int           unspecified_beats;
        string        name;

        function new(string name_in = "model");
            name = name_in;
            rows = 128;
            columns = 64;
            expected.delete();
            expected_frame.delete();
            frames_started = 0;
            frames_ended = 0;
            points = 0;
            updates = 0;
            halvings = 0;
            compared_entries = 0;
            distant_entries = 0;
            worst_deviation = 0.0;
            unspecified_beats = 0;
            header = '{default: 0};
            calibration = '{default: 0};
            config_next = '{default: 0};
            core_reset(calibration);
        endfunction

        function accumulator_model duplicate(string name_in);
            accumulator_model copy;
            copy = new(name_in);
            for (int r = 0; r < rows; r++) begin
                for (int c = 0; c < columns; c++) begin
                    copy.cell_sum[r][c]    = cell_sum[r][c];
                    copy.cell_weight[r][c] = cell_weight[r][c];
                    copy.cell_age[r][c]    = cell_age[r][c];
                    copy.exact_sum[r][c]    = exact_sum[r][c];
                    copy.exact_weight[r][c] = exact_weight[r][c];
                end
            end
            copy.frame_counter     = frame_counter;
            copy.row_base_known    = row_base_known;
            copy.row_base_old      = row_base_old;
            copy.refresh_row       = refresh_row;
            copy.calibration       = calibration;
            copy.header            = header;
            copy.state             = state;
            copy.header_count      = header_count;
            copy.frame_row_base    = frame_row_base;
            copy.u                 = u;
            copy.v                 = v;
            copy.frame_pixels      = frame_pixels;
            copy.config_waiting    = config_waiting;
            copy.config_next       = config_next;
            copy.mbist_waiting     = mbist_waiting;
            copy.expected          = expected;
            copy.expected_frame    = expected_frame;
            copy.frames_started    = frames_started;
            copy.frames_ended      = frames_ended;
            copy.points            = points;
            copy.updates           = updates;
            copy.halvings          = halvings;
            copy.compared_entries  = compared_entries;
            copy.distant_entries   = distant_entries;
            copy.worst_deviation   = worst_deviation;
            copy.unspecified_beats = unspecified_beats;
            return copy;
        endfunction

        // A core reset empties the grid and takes the fabric registers as calibration.
        function void core_reset(calibration_t fabric_registers);
            clear_grid();
            frame_counter  = 0;
            row_base_known = 0;
            row_base_old   = 0;
            refresh_row    = 0;
            calibration    = fabric_registers;
            state          = INPUT_NO_HEADER;
            header_count   = 0;
            frame_row_base = 0;
            u              = 0;
            v              = 0;
            frame_pixels   = 0;
            config_waiting = 0;
            mbist_waiting  = 0;
            expected.delete();
            expected_frame.delete();
        endfunction

        function void clear_grid();
            for (int r = 0; r < rows; r++) begin
                for (int c = 0; c < columns; c++) begin
                    cell_sum[r][c]    = 0;
                    cell_weight[r][c] = 0;
                    cell_age[r][c]    = 0;
                    exact_sum[r][c]    = 0.0;
                    exact_weight[r][c] = 0.0;
                end
            end
        endfunction

        // Requests written before the end of the frame in progress take effect at its boundary.
        function void request_config(calibration_t next);
            config_waiting = 1;
            config_next    = next;
        endfunction

        function void request_mbist();
            mbist_waiting = 1;
        endfunction

        // CELL OPERATIONS
        // The cell as a READ returns it: stored sum and weight and the weight decayed to
        // this frame, all zero when the cell is empty or its decayed weight rounds to zero.
        function void read_cell(input int row, input int col, output longint sum,
                                output longint weight, output longint decayed_weight);
            int age_difference;
            age_difference = (frame_counter - cell_age[row][col]) & 255;
            sum            = 0;
            weight         = 0;
            decayed_weight = 0;
            if (cell_weight[row][col] == 0 || age_difference >= 32)
                return;
            decayed_weight = (cell_weight[row][col] * DECAY_FACTOR[age_difference] + 128) >> 8;
            if (decayed_weight == 0)
                return;
            sum    = cell_sum[row][col];
            weight = cell_weight[row][col];
        endfunction

        // The rounding of W in the decay and the halving is carried by the new update:
        // S takes h times the rounding residual, so that S / W after the update is a
        // weighted mean of the old mean and h.
        function void update_cell(int row, int col, longint w, longint h);
            int     age_difference;
            longint k;
            longint scaled;
            longint sum;
            longint weight;
            age_difference = (frame_counter - cell_age[row][col]) & 255;
            sum            = 0;
            weight         = 0;
            if (cell_weight[row][col] != 0 && age_difference < 32) begin
                k      = DECAY_FACTOR[age_difference];
                scaled = cell_weight[row][col] * k;
                weight = (scaled + 128) >> 8;
                if (weight != 0)
                    sum = (cell_sum[row][col] * k + h * (256 * weight - scaled) + 128) >>> 8;
            end
            if (weight == 0) begin
                exact_sum[row][col]    = 0.0;
                exact_weight[row][col] = 0.0;
            end else begin
                exact_sum[row][col]    = exact_sum[row][col] * real'(k) / 256.0;
                exact_weight[row][col] = exact_weight[row][col] * real'(k) / 256.0;
            end
            if (weight + w > WEIGHT_MAX) begin
                sum    = (sum + h * (weight & 1)) >>> 1;
                weight = (weight + 1) >> 1;
                exact_sum[row][col]    = exact_sum[row][col] / 2.0;
                exact_weight[row][col] = exact_weight[row][col] / 2.0;
                halvings++;
            end
            exact_sum[row][col]    = exact_sum[row][col] + real'(w * h);
            exact_weight[row][col] = exact_weight[row][col] + real'(w);
            sum    = sum + w * h;
            weight = weight + w;
            if (sum > 32768 * weight || sum < -32768 * weight)
                $error("model: cell (%0d, %0d) sum %0d outside 32768 times its weight %0d", row, col, sum, weight);
            cell_sum[row][col]    = sum;
            cell_weight[row][col] = weight;
            cell_age[row][col]    = frame_counter;
            updates++;
        endfunction

        function void clear_cell(int row, int col);
            cell_sum[row][col]    = 0;
            cell_weight[row][col] = 0;
            cell_age[row][col]    = 0;
            exact_sum[row][col]    = 0.0;
            exact_weight[row][col] = 0.0;
        endfunction

        function void refresh_cell(int row, int col);
            if (cell_weight[row][col] == 0 || ((frame_counter - cell_age[row][col]) & 255) >= 32)
                clear_cell(row, col);
        endfunction

        function void apply_point(point_t pt);
            int     row;
            int     col;
            longint w;
            points++;
            for (int tile = 0; tile < 4; tile++) begin
                if (point_corner(pt, tile >> 1, tile & 1, row, col, w))
                    update_cell(row, col, w, pt.h);
            end
        endfunction

        // FRAME BOUNDARY
        function void take_requests();
            if (config_waiting)
                calibration = config_next;
            if (mbist_waiting)
                clear_grid();
            config_waiting = 0;
            mbist_waiting  = 0;
        endfunction

        function void start_frame();
            longint k;
            frame_counter = (frame_counter + 1) & 255;

            // row clears
            if (row_base_known) begin
                k = header.row_base - row_base_old;
                k = sign_wrap(k, 16);
                if (k >= 128 || k <= -128) begin
                    for (int r = 0; r < rows; r++)
                        for (int c = 0; c < columns; c++)
                            clear_cell(r, c);
                end else if (k > 0) begin
                    for (longint j = 0; j < k; j++)
                        for (int c = 0; c < columns; c++)
                            clear_cell(int'((row_base_old + j) & 127), c);
                end else if (k < 0) begin
                    for (longint j = 0; j < -k; j++)
                        for (int c = 0; c < columns; c++)
                            clear_cell(int'((header.row_base + j) & 127), c);
                end
            end
            row_base_known = 1;
            row_base_old   = header.row_base;

            // refresh row
            for (int c = 0; c < columns; c++)
                refresh_cell(refresh_row, c);
            refresh_row = (refresh_row + 1) & 127;

            frame_row_base = header.row_base;
            u              = 0;
            v              = 0;
            frame_pixels   = 0;
            state          = INPUT_FRAME;
            frames_started++;
        endfunction

        // Distance of a profile height from the exact weighted mean of the cell's updates.
        function void compare_exact(int row, int col, logic [31:0] entry);
            real mean;
            real deviation;
            mean = exact_sum[row][col] / exact_weight[row][col];
            if (mean > 32767.0)
                mean = 32767.0;
            if (mean < -32767.0)
                mean = -32767.0;
            deviation = real'($signed(entry[31:16])) - mean;
            if (deviation < 0.0)
                deviation = -deviation;
            compared_entries++;
            if (deviation > worst_deviation)
                worst_deviation = deviation;
            if (deviation > 2.0 + 0.02 * (mean < 0.0 ? -mean : mean))
                distant_entries++;
        endfunction

        function void end_frame();
            logic [31:0] entry[2];
            longint      sum;
            longint      weight;
            longint      decayed_weight;
            for (int i = 0; i < rows; i++) begin
                for (int t = 0; t < 2; t++) begin
                    read_cell(int'((frame_row_base + i) & 127), calibration.track[t], sum, weight, decayed_weight);
                    entry[t] = profile_entry(sum, weight, decayed_weight, calibration.ref_variance);
                    if (weight != 0)
                        compare_exact(int'((frame_row_base + i) & 127), calibration.track[t], entry[t]);
                end
                expected.push_back({entry[1], entry[0]});
                expected_frame.push_back(frames_ended);
            end
            frames_ended++;
            state = INPUT_BETWEEN;
        endfunction

        function void header_beat(int index, logic [31:0] data);
            case (index)
                0: begin
                    header.rotation[0][0] = longint'($signed(data[15:0]));
                    header.rotation[0][1] = longint'($signed(data[31:16]));
                end
                1: begin
                    header.rotation[0][2] = longint'($signed(data[15:0]));
                    header.rotation[1][0] = longint'($signed(data[31:16]));
                end
                2: begin
                    header.rotation[1][1] = longint'($signed(data[15:0]));
                    header.rotation[1][2] = longint'($signed(data[31:16]));
                end
                3: begin
                    header.rotation[2][0] = longint'($signed(data[15:0]));
                    header.rotation[2][1] = longint'($signed(data[31:16]));
                end
                4: begin
                    header.rotation[2][2] = longint'($signed(data[15:0]));
                    header.row_base       = longint'(data[31:16]);
                end
                5: header.translation[0] = longint'($signed(data));
                6: header.translation[1] = longint'($signed(data));
                default: header.translation[2] = longint'($signed(data));
            endcase
        endfunction

        // INPUT BEATS, IN THE ORDER THE PORT ACCEPTED THEM
        function void accept_beat(logic [31:0] data, logic user, logic last);
            point_t pt;
            if (user) begin
                if (state == INPUT_FRAME && frame_pixels > 0)
                    end_frame();
                if (state == INPUT_FRAME)
                    return;
                if (state != INPUT_HEADER) begin
                    take_requests();
                    header_count = 0;
                    state = INPUT_HEADER;
                end
                header_beat(header_count, data);
                header_count++;
                if (header_count == 8)
                    start_frame();
                return;
            end

            if (state == INPUT_NO_HEADER)
                return;
            if (state == INPUT_BETWEEN) begin
                unspecified_beats++;
                return;
            end
            if (state == INPUT_HEADER)
                start_frame();

            if (pixel_to_point(calibration, header, u, v, int'(data[15:0]), pt))
                apply_point(pt);
            frame_pixels++;
            u++;
            if (u >= calibration.image_width) begin
                u = 0;
                v++;
            end
            if (last)
                end_frame();
        endfunction

        // Profile entry of one cell as a READ would see it now.
        function logic [31:0] cell_entry(int row, int col);
            longint sum;
            longint weight;
            longint decayed_weight;
            read_cell(row, col, sum, weight, decayed_weight);
            return profile_entry(sum, weight, decayed_weight, calibration.ref_variance);
        endfunction
    endclass

endpackage
