// Unit bench utilities

`ifndef UNIT_BENCH_SVH
`define UNIT_BENCH_SVH

int unsigned bench_passed = 0;
int unsigned bench_failed = 0;
int unsigned bench_reported = 0;
int unsigned bench_reset_checks = 0;     // checks made during a mid-traffic reset
localparam int unsigned BENCH_REPORT_LIMIT = 20;

// compare and count; prints the first mismatches only
`define CHECK(what, got, expected) \
    if ((got) === (expected)) bench_passed++; \
    else begin \
        bench_failed++; \
        if (bench_reported < BENCH_REPORT_LIMIT) begin \
            bench_reported++; \
            $display("MISMATCH %s: got %h expected %h", what, got, expected); \
        end \
    end

// a failure that is not a value compare (missing file, bad line, time-out)
function automatic void bench_error(input string message);
    bench_failed++;
    $display("ERROR %s", message);
endfunction

// read the lines of a vector file, skipping '#' comments; false when it cannot be opened
function automatic bit bench_read_lines(input string path, ref string lines[$]);
    int file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) return 0;
    while ($fgets(line, file) > 0) begin
        if (line.len() == 0 || line[0] == "#") continue;
        lines.push_back(line);
    end
    $fclose(file);
    return 1;
endfunction

// split a line into its space-separated fields
function automatic void bench_split(input string line, ref string fields[$]);
    string field;
    fields.delete();
    field = "";
    for (int i = 0; i < line.len(); i++) begin
        if (line[i] == " " || line[i] == "\n" || line[i] == "\r" || line[i] == "\t") begin
            if (field.len() > 0) fields.push_back(field);
            field = "";
        end else field = {field, string'(line[i])};
    end
    if (field.len() > 0) fields.push_back(field);
endfunction

// value of a hex field of up to 32 bits
function automatic logic [31:0] bench_hex(input string field);
    return 32'(field.atohex());
endfunction

// value of a hex field of up to 512 bits; false on a character that is not a hex digit
function automatic bit bench_hex_wide(input string field, output logic [511:0] value);
    value = '0;
    for (int i = 0; i < field.len(); i++) begin
        byte c;
        logic [3:0] digit;
        c = field[i];
        if (c >= "0" && c <= "9") digit = 4'(c - "0");
        else if (c >= "a" && c <= "f") digit = 4'(c - "a" + 10);
        else if (c >= "A" && c <= "F") digit = 4'(c - "A" + 10);
        else return 0;
        value = {value[507:0], digit};
    end
    return 1;
endfunction

// print the one final line and leave with status 1 on any failure or when nothing was checked
task automatic bench_finish();
    int reset_at;
    if (bench_passed == 0 && bench_failed == 0) bench_error("no check ran");
    if ($value$plusargs("reset_at=%d", reset_at) && bench_reset_checks == 0)
        bench_error("+reset_at given but no check ran during the reset");
    $display("%0d passed, %0d failed", bench_passed, bench_failed);
    // leave here, so that no simulator report follows the final line
    if (bench_failed != 0) $c("std::exit(1);");
    $c("std::exit(0);");
    $finish;
endtask

`endif
