// Bench SEC-DED codes

// bit count for constant functions
function automatic int ones(logic [7:0] value);
  int count;
  count = 0;
  for (int b = 0; b < 8; b++)
    count += value[b];
  return count;
endfunction

// code columns by the generation rule: 56 of weight 3, then 8 of weight 5
function automatic logic [511:0] ecc72_column_table();
  logic [511:0] table_bits;
  int n;
  table_bits = '0;
  n = 0;
  for (int v = 0; v < 256; v++)
    if (ones(8'(v)) == 3 && n < 56) begin
      table_bits[8 * n +: 8] = 8'(v);
      n++;
    end
  for (int v = 0; v < 256; v++)
    if (ones(8'(v)) == 5 && n < 64) begin
      table_bits[8 * n +: 8] = 8'(v);
      n++;
    end
  return table_bits;
endfunction

function automatic logic [223:0] ecc39_column_table();
  logic [223:0] table_bits;
  int n;
  table_bits = '0;
  n = 0;
  for (int v = 0; v < 128; v++)
    if (ones(8'(v)) == 3 && n < 32) begin
      table_bits[7 * n +: 7] = 7'(v);
      n++;
    end
  return table_bits;
endfunction

// check-bit masks: mask j holds the data bits whose column has bit j
function automatic logic [511:0] ecc72_mask_table();
  logic [511:0] columns;
  logic [511:0] masks;
  columns = ecc72_column_table();
  masks = '0;
  for (int j = 0; j < 8; j++)
    for (int d = 0; d < 64; d++)
      masks[64 * j + d] = columns[8 * d + j];
  return masks;
endfunction

function automatic logic [223:0] ecc39_mask_table();
  logic [223:0] columns;
  logic [223:0] masks;
  columns = ecc39_column_table();
  masks = '0;
  for (int j = 0; j < 7; j++)
    for (int d = 0; d < 32; d++)
      masks[32 * j + d] = columns[7 * d + j];
  return masks;
endfunction

localparam logic [511:0] ECC72_COLUMNS = ecc72_column_table();
localparam logic [223:0] ECC39_COLUMNS = ecc39_column_table();
localparam logic [511:0] ECC72_MASKS = ecc72_mask_table();
localparam logic [223:0] ECC39_MASKS = ecc39_mask_table();

// encode; kept out of line, since the bench calls these from many places
function automatic logic [71:0] ecc72_encode(logic [63:0] data);

  logic [7:0] check;
  for (int j = 0; j < 8; j++)
    check[j] = ^(data & ECC72_MASKS[64 * j +: 64]);
  return {check, data};
endfunction

function automatic logic [38:0] ecc39_encode(logic [31:0] data);

  logic [6:0] check;
  for (int j = 0; j < 7; j++)
    check[j] = ^(data & ECC39_MASKS[32 * j +: 32]);
  return {check, data};
endfunction

// decode: corrected data, corrected flag, uncorrectable flag
function automatic void ecc72_decode(input logic [71:0] word, output logic [63:0] data,
                                     output bit corrected, output bit uncorrectable);

  logic [71:0] clean;
  logic [7:0] syndrome;
  bit found;
  clean = ecc72_encode(word[63:0]);
  syndrome = clean[71:64] ^ word[71:64];
  data = word[63:0];
  corrected = 0;
  uncorrectable = 0;
  found = 0;
  if (syndrome != 0) begin
    if (ones(syndrome) == 1)
      found = 1;
    for (int d = 0; d < 64; d++)
      if (ECC72_COLUMNS[8 * d +: 8] == syndrome) begin
        data[d] = ~data[d];
        found = 1;
      end
    corrected = found;
    uncorrectable = !found;
  end
endfunction

function automatic void ecc39_decode(input logic [38:0] word, output logic [31:0] data,
                                     output bit corrected, output bit uncorrectable);

  logic [38:0] clean;
  logic [6:0] syndrome;
  bit found;
  clean = ecc39_encode(word[31:0]);
  syndrome = clean[38:32] ^ word[38:32];
  data = word[31:0];
  corrected = 0;
  uncorrectable = 0;
  found = 0;
  if (syndrome != 0) begin
    if (ones({1'b0, syndrome}) == 1)
      found = 1;
    for (int d = 0; d < 32; d++)
      if (ECC39_COLUMNS[7 * d +: 7] == syndrome) begin
        data[d] = ~data[d];
        found = 1;
      end
    corrected = found;
    uncorrectable = !found;
  end
endfunction

// encode a node image from its boundaries
function automatic logic [511:0] node_encode(logic [63:0] boundary [8], int nb);

  logic [511:0] image;
  image = '0;
  for (int i = 0; i < nb; i++)
    image[72*i +: 72] = ecc72_encode(boundary[i]);
  return image;
endfunction

// one level: child count, corrected and uncorrectable flags
function automatic void node_search(input logic [511:0] image, input logic [63:0] key, input int nb,
                                    output logic [2:0] child, output bit corrected, output bit uncorrectable);

  logic [63:0] data;
  bit c;
  bit u;
  child = 0;
  corrected = 0;
  uncorrectable = 0;
  for (int i = 0; i < nb; i++) begin
    ecc72_decode(image[72*i +: 72], data, c, u);
    corrected |= c;
    uncorrectable |= u;
    if (data <= key)
      child = child + 1;
  end
endfunction

// sorted table list and padding
logic [63:0] table_list [4096];
int table_real;

// fill the list: ascending random boundaries, then all-ones padding
task automatic table_build(int nb, int padding);
  int fanout;
  int entries;
  logic [63:0] step;
  logic [63:0] offset;
  fanout = nb + 1;
  entries = fanout * fanout * fanout * fanout - 1;
  step = 64'hFFFF_FFFF_FFFF_FFFF / (fanout * fanout * fanout * fanout);
  table_real = entries - padding;
  for (int i = 0; i < entries; i++) begin
    offset = {$urandom, $urandom} % (step / 2);
    if (i < table_real)
      table_list[i] = step * i + offset + 1;
    else
      table_list[i] = 64'hFFFF_FFFF_FFFF_FFFF;
  end
endtask

// boundary i of a node of the implicit tree
function automatic logic [63:0] table_boundary(int nb, int level, int address, int i);
  int f;
  int c0;
  int c1;
  int c2;
  f = nb + 1;
  c0 = (address >> 6) & 7;
  c1 = (address >> 3) & 7;
  c2 = address & 7;
  case (level)
    0: return table_list[(i + 1) * f * f * f - 1];
    1: return table_list[address * f * f * f + (i + 1) * f * f - 1];
    2: return table_list[(address >> 3) * f * f * f + (address & 7) * f * f + (i + 1) * f - 1];
    default: return table_list[c0 * f * f * f + c1 * f * f + c2 * f + i];
  endcase
endfunction

// encoded image of a node of the implicit tree
function automatic logic [511:0] table_image(int nb, int level, int address);
  logic [63:0] boundary [8];
  for (int i = 0; i < 8; i++)
    boundary[i] = (i < nb) ? table_boundary(nb, level, address, i) : 64'h0;
  return node_encode(boundary, nb);
endfunction

// a random key inside interval n, or the lowest key when n is empty
function automatic logic [63:0] table_key(int nb, int n);
  int f4;
  logic [63:0] low;
  logic [63:0] high;
  f4 = (nb + 1) * (nb + 1) * (nb + 1) * (nb + 1);
  low = (n == 0) ? 64'h0 : table_list[n - 1];
  high = (n == f4 - 1) ? 64'hFFFF_FFFF_FFFF_FFFF : table_list[n] - 1;
  if (n != 0 && n != f4 - 1 && table_list[n] <= low)
    return low;
  if (high - low == 64'hFFFF_FFFF_FFFF_FFFF)
    return {$urandom, $urandom};
  return low + {$urandom, $urandom} % (high - low + 1);
endfunction

// wire index {c0,c1,c2,c3} of interval n
function automatic logic [11:0] table_index(int nb, int n);
  int f;
  f = nb + 1;
  return {3'(n / (f * f * f)), 3'((n / (f * f)) % f), 3'((n / f) % f), 3'(n % f)};
endfunction
