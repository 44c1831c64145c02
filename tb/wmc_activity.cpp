// ==============================================================
// wmc_activity.cpp  Bench run with a SAIF of one time window
// ==============================================================

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vwmc_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// The match holds the plus sign and the name ahead of the value
static std::string plusarg(VerilatedContext& context, const char* name) {
    const std::string prefix = std::string(name) + "=";
    const std::string found = context.commandArgsPlusMatch(prefix.c_str());
    if (found.empty()) {
        std::fprintf(stderr, "activity: +%s is missing\n", prefix.c_str());
        std::exit(2);
    }
    return found.substr(prefix.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vwmc_tb>(context.get());

    // Times are in picoseconds, the bench's precision
    const double from_ps = std::atof(plusarg(*context, "window_from_ns").c_str()) * 1000.0;
    const double to_ps   = std::atof(plusarg(*context, "window_to_ns").c_str()) * 1000.0;
    const std::string saif_path = plusarg(*context, "saif");
    const std::string scope = "TOP.wmc_tb.dut";

    // The SAIF is opened at the first event at or after the window's start
    // and closed at the first at or after its end. The writer counts the
    // time before the opening into the first value, which the window script
    // takes off again, so the opening time is printed for it.
    std::unique_ptr<VerilatedSaifC> saif;
    bool closed = false;
    bench->eval();
    while (!context->gotFinish()) {
        const uint64_t now = context->time();
        if (!saif && !closed && now >= from_ps) {
            saif = std::make_unique<VerilatedSaifC>();
            saif->dumpvars(0, scope);
            bench->trace(saif.get(), 99);
            saif->open(saif_path.c_str());
            std::printf("ACTIVITY opened %llu ps\n", static_cast<unsigned long long>(now));
        }
        if (saif && !closed) {
            saif->dump(now);
            if (now >= to_ps) {
                saif->close();
                closed = true;
                std::printf("ACTIVITY closed %llu ps\n", static_cast<unsigned long long>(now));
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
        bench->eval();
    }
    bench->final();
    if (!closed) {
        std::printf("ACTIVITY FAIL: the run ended before the window closed\n");
        return 1;
    }
    return 0;
}
