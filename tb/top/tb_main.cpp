// ============================================================================
// tb_main.cpp
// Simulation loop, plusargs and exit status
// ============================================================================

#include <cctype>
#include <chrono>
#include <cstdio>
#include <cstdint>
#include <cstdlib>
#include <iostream>
#include <map>
#include <memory>

#include "Vtb_top.h"
#include "verilated.h"
#include "tb_harness.hpp"

namespace tb {

Harness harness;

static VerilatedContext* context = nullptr;
static constexpr int MAX_PER_KIND = 8;

int64_t now_ps() { return context ? static_cast<int64_t>(context->time()) : 0; }

std::string time_text(int64_t time) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f us", static_cast<double>(time) / PS_PER_US);
  return text;
}

// At most a few failures of each kind are printed, so a flood of one kind
// never hides another. The kind is the start of the text without digits.
void fail(const std::string& message) {
  harness.checks_failed++;
  static std::map<std::string, int> printed;
  std::string kind;
  for (char c : message.substr(0, 28))
    if (!std::isdigit(static_cast<unsigned char>(c))) kind += c;
  int& count = printed[kind];
  if (count < MAX_PER_KIND)
    std::cout << "FAIL " << time_text(now_ps()) << " " << message << std::endl;
  else if (count == MAX_PER_KIND)
    std::cout << "FAIL " << time_text(now_ps()) << " further failures like '" << kind
              << "' not printed" << std::endl;
  count++;
}

void note(const std::string& message) {
  std::cout << "NOTE " << time_text(now_ps()) << " " << message << std::endl;
}

static void setup(uint64_t seed) {
  harness.random.seed(seed);

  // Feed clocks drift apart, two of them move during the run
  const double feed_ppm[cda::NUM_VENUES] = {100.0, -100.0, 50.0, -50.0, 20.0, -80.0};
  harness.clocks.resize(NUM_CLOCKS);
  for (int port = 0; port < cda::NUM_VENUES; port++) {
    harness.clocks[port].nominal_half_ps = 4000.0;
    harness.clocks[port].ppm = feed_ppm[port];
  }
  harness.clocks[2].ramp_target = -60.0;
  harness.clocks[2].ramp_end    = 400 * PS_PER_US;
  harness.clocks[2].ramp_rate   = (-60.0 - 50.0) / static_cast<double>(400 * PS_PER_US);
  harness.clocks[5].ramp_target = 90.0;
  harness.clocks[5].ramp_end    = 300 * PS_PER_US;
  harness.clocks[5].ramp_rate   = (90.0 + 80.0) / static_cast<double>(300 * PS_PER_US);
  harness.clocks[CLOCK_OSCILLATOR].nominal_half_ps = 20000.0;
  harness.clocks[CLOCK_OSCILLATOR].ppm = 30.0;
  harness.clocks[CLOCK_BRIDGE].nominal_half_ps = 1e6 / 120.0;
  harness.clocks[CLOCK_BRIDGE].ppm = -40.0;

  harness.transmitters.resize(cda::NUM_VENUES);
  harness.handlers.resize(cda::NUM_VENUES);
  harness.venues.resize(cda::NUM_VENUES);
  for (int port = 0; port < cda::NUM_VENUES; port++) {
    harness.feed_addresses.push_back(cda::default_feed_address(port));
    harness.ports.emplace_back(port, harness.feed_addresses.back());
  }

  // SRAM powers up with random contents
  harness.sram_memory.resize(cda::SRAM_WORDS);
  for (auto& word : harness.sram_memory) word = harness.random() & 0xfffffffffull;

  harness.receivers.resize(cda::NUM_PUBLISH);
  harness.publish_addresses.resize(cda::NUM_PUBLISH);
  for (int port = 0; port < cda::NUM_PUBLISH; port++) {
    harness.decoders.emplace_back(port);
    harness.plain_decoders.emplace_back(port);
  }
  harness.addresses_from.assign(cda::NUM_PUBLISH, INT64_MAX);
  harness.port_table.assign(cda::NUM_INSTRUMENTS, -1);
  harness.port_moving.assign(cda::NUM_INSTRUMENTS, false);
  harness.port_refresh_due.assign(cda::NUM_INSTRUMENTS, false);
}

}  // namespace tb

using namespace tb;

int main(int argc, char** argv) {
  auto owned = std::make_unique<VerilatedContext>();
  context = owned.get();
  context->commandArgs(argc, argv);
  context->fatalOnError(false);

  const char* argument = context->commandArgsPlusMatch("scenario=");
  if (!argument || !*argument) {
    std::cout << "FAIL no +scenario=FILE given" << std::endl;
    return 2;
  }
  std::string scenario = std::string(argument).substr(std::string("+scenario=").size());

  uint64_t seed = 1;
  const char* seed_argument = context->commandArgsPlusMatch("seed=");
  if (seed_argument && *seed_argument) seed = std::strtoull(seed_argument + 6, nullptr, 0);
  harness.long_mode = *context->commandArgsPlusMatch("long") != '\0';
  harness.verbose = *context->commandArgsPlusMatch("verbose") != '\0';
  const char* plant_argument = context->commandArgsPlusMatch("plant=");
  if (plant_argument && *plant_argument) harness.plant = plant_argument + 7;

  double wall_limit = harness.long_mode ? 3600.0 : 120.0;
  const char* wall_argument = context->commandArgsPlusMatch("wall_seconds=");
  if (wall_argument && *wall_argument) wall_limit = std::strtod(wall_argument + 14, nullptr);

  setup(seed);
  if (!scenario_load(scenario)) {
    std::cout << "RESULT " << scenario << " FAIL (scenario file)" << std::endl;
    return 1;
  }
  if (*context->commandArgsPlusMatch("parse_only") != '\0') return 0;

  auto top = std::make_unique<Vtb_top>(context, "tb_top");
  auto start = std::chrono::steady_clock::now();
  bool timed_out = false;
  uint64_t steps = 0;

  while (!context->gotFinish()) {
    top->eval();
    if (context->gotFinish()) break;
    if (!top->eventsPending()) {
      fail("simulation ran out of events");
      break;
    }
    context->time(top->nextTimeSlot());
    if (++steps % 4096 == 0) {
      double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
      if (seconds > wall_limit) {
        timed_out = true;
        break;
      }
    }
  }
  top->final();
#if VM_COVERAGE
  context->coveragep()->write();
#endif

  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  if (timed_out) fail("wall-clock limit of " + std::to_string(wall_limit) + " s reached");
  if (!harness.finished && !timed_out) fail("simulation stopped before the scenario ended");

  std::printf("RESULT %s %s, %llu failed checks, %.3f us simulated in %.1f s\n",
              scenario_summary().c_str(), harness.checks_failed ? "FAIL" : "PASS",
              static_cast<unsigned long long>(harness.checks_failed),
              static_cast<double>(context->time()) / PS_PER_US, seconds);
  return harness.checks_failed ? 1 : 0;
}
