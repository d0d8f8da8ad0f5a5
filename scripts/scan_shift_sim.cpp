#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <vector>

// values: 0, 1 and 2 for unknown
typedef uint8_t value;

static const value not_table[3] = {1, 0, 2};
static const value and_table[9] = {0, 0, 0, 0, 1, 2, 0, 2, 2};
static const value or_table[9] = {0, 1, 2, 1, 1, 1, 2, 1, 2};
static const value xor_table[9] = {0, 1, 2, 1, 0, 2, 2, 2, 2};

static inline value NOT(value a) { return not_table[a]; }
static inline value AND(value a, value b) { return and_table[a * 3 + b]; }
static inline value OR(value a, value b) { return or_table[a * 3 + b]; }
static inline value XOR(value a, value b) { return xor_table[a * 3 + b]; }

// the cell functions, written from the kit's Liberty for this run
#include "cell_functions.inc"

static std::vector<int32_t> words;
static size_t cursor = 0;

static int32_t next_word() {
  if (cursor >= words.size()) {
    fprintf(stderr, "design file ends early\n");
    exit(2);
  }
  return words[cursor++];
}

struct Cell {
  int32_t function;
  int32_t pins;
  int32_t state;
};

int main(int argc, char **argv) {
  if (argc != 3) {
    fprintf(stderr, "usage: %s DESIGN OUTPUT\n", argv[0]);
    return 2;
  }
  FILE *input = fopen(argv[1], "rb");
  if (!input) {
    perror(argv[1]);
    return 2;
  }
  int32_t buffer[65536];
  size_t got;
  while ((got = fread(buffer, sizeof(int32_t), 65536, input)) > 0) {
    words.insert(words.end(), buffer, buffer + got);
  }
  fclose(input);

  // nets, held inputs, clocks and chain ports
  int32_t net_count = next_word();
  std::vector<value> nets(net_count, 2);
  int32_t held_count = next_word();
  std::vector<int32_t> held_nets, held_values;
  for (int32_t index = 0; index < held_count; index++) {
    held_nets.push_back(next_word());
    held_values.push_back(next_word());
  }
  int32_t clock_count = next_word();
  std::vector<int32_t> clocks;
  for (int32_t index = 0; index < clock_count; index++) clocks.push_back(next_word());
  int32_t chain_count = next_word();
  std::vector<int32_t> scan_in, scan_out;
  for (int32_t index = 0; index < chain_count; index++) scan_in.push_back(next_word());
  for (int32_t index = 0; index < chain_count; index++) scan_out.push_back(next_word());

  // combinational cells in order, then sequential cells
  std::vector<int32_t> pins;
  std::vector<Cell> logic, flops;
  int32_t latch_count = 0, register_count = 0;
  for (int pass = 0; pass < 2; pass++) {
    int32_t count = next_word();
    for (int32_t index = 0; index < count; index++) {
      Cell cell;
      cell.function = next_word();
      if (cell.function < 0 || cell.function >= function_count) {
        fprintf(stderr, "unknown function %d\n", cell.function);
        return 2;
      }
      cell.pins = pins.size();
      for (int32_t pin = 0; pin < pin_counts[cell.function]; pin++) pins.push_back(next_word());
      if (pass == 0) {
        cell.state = latch_count;
        latch_count += state_counts[cell.function];
        logic.push_back(cell);
      } else {
        cell.state = register_count;
        register_count += state_counts[cell.function];
        flops.push_back(cell);
      }
    }
  }
  for (int32_t net : pins) {
    if (net < 0 || net >= net_count) {
      fprintf(stderr, "pin on net %d of %d\n", net, net_count);
      return 2;
    }
  }
  int32_t cycles = next_word();
  std::vector<value> stimulus;
  for (int64_t index = 0; index < int64_t(cycles) * chain_count; index++) stimulus.push_back(next_word());
  if (cursor != words.size()) {
    fprintf(stderr, "design file has %zu words left over\n", words.size() - cursor);
    return 2;
  }

  std::vector<value> latches(latch_count + 1, 2);
  std::vector<value> state(register_count + 1, 2), clock_now(register_count + 1, 2),
      clock_before(register_count + 1, 2), next_now(register_count + 1, 2), next_before(register_count + 1, 2);

  auto evaluate = [&]() {
    for (const Cell &cell : logic) evaluate_logic(cell.function, nets.data(), pins.data() + cell.pins, latches.data() + cell.state);
    for (const Cell &cell : flops)
      evaluate_inputs(cell.function, nets.data(), pins.data() + cell.pins, state.data() + cell.state,
                      clock_now.data() + cell.state, next_now.data() + cell.state);
  };
  auto drive_outputs = [&]() {
    for (const Cell &cell : flops) evaluate_outputs(cell.function, nets.data(), pins.data() + cell.pins, state.data() + cell.state);
  };

  FILE *output = fopen(argv[2], "w");
  if (!output) {
    perror(argv[2]);
    return 2;
  }
  for (size_t index = 0; index < held_nets.size(); index++) nets[held_nets[index]] = held_values[index];
  for (int32_t clock : clocks) nets[clock] = 0;
  for (int32_t chain = 0; chain < chain_count; chain++) nets[scan_in[chain]] = 0;
  drive_outputs();

  std::vector<char> line(chain_count + 2);
  long long unknown_edges = 0;
  for (int32_t cycle = 0; cycle < cycles; cycle++) {
    // outputs after the last falling edge, before the next bit goes in
    evaluate();
    for (int32_t chain = 0; chain < chain_count; chain++) line[chain] = "01x"[nets[scan_out[chain]]];
    line[chain_count] = '\n';
    line[chain_count + 1] = 0;
    fputs(line.data(), output);

    for (int32_t chain = 0; chain < chain_count; chain++) nets[scan_in[chain]] = stimulus[int64_t(cycle) * chain_count + chain];
    evaluate();
    clock_before = clock_now;
    next_before = next_now;

    for (int32_t clock : clocks) nets[clock] = 1;
    evaluate();

    // Every register takes the value it saw before the edge. An unknown
    // edge keeps the register only where old and new values agree.
    for (int32_t index = 0; index < register_count; index++) {
      value before = clock_before[index], now = clock_now[index];
      if (before == 0 && now == 1) {
        state[index] = next_before[index];
      } else if ((before == 2 || now == 2) && before != 1) {
        if (state[index] != next_before[index]) state[index] = 2;
        unknown_edges++;
      }
    }
    drive_outputs();
    for (int32_t clock : clocks) nets[clock] = 0;
  }
  fclose(output);
  printf("CYCLES %d nets %d logic %zu flops %zu unknown_edges %lld\n", cycles, net_count, logic.size(), flops.size(),
         unknown_edges);
  return 0;
}
