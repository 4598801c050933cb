// Runs the testbench and records the switching activity of one time window

#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static uint64_t plusarg_number(VerilatedContext& context, const char* prefix, uint64_t otherwise) {
  std::string match = context.commandArgsPlusMatch(prefix);
  if (match.empty()) return otherwise;
  return std::strtoull(match.substr(match.find('=') + 1).c_str(), nullptr, 10);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get(), "snr_engine_tb");

  // window in ns, as the testbench prints its figures
  const uint64_t scale = 1000;
  const uint64_t from = plusarg_number(*context, "activity_from_ns=", UINT64_MAX / scale) * scale;
  const uint64_t to = plusarg_number(*context, "activity_to_ns=", UINT64_MAX / scale) * scale;
  std::string path = context->commandArgsPlusMatch("activity_saif=");
  path = path.empty() ? "activity.saif" : path.substr(path.find('=') + 1);

  VerilatedSaifC saif;
  bool recording = false;
  bool recorded = false;
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (!recorded && !recording && now >= from) {
      bench->trace(&saif, 99);
      saif.open(path.c_str());
      recording = true;
    }
    if (recording) saif.dump(now);
    if (recording && now >= to) {
      saif.close();
      recording = false;
      recorded = true;
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  if (recording) saif.close();
  bench->final();
  return context->gotFinish() ? 0 : 1;
}
