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
#include "verilated_vpi.h"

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

// The bench's nets must be public to the build, or the run cannot watch them
static vpiHandle bench_net(const char* name) {
    vpiHandle net = vpi_handle_by_name(const_cast<PLI_BYTE8*>(name), nullptr);
    if (!net) {
        std::printf("ACTIVITY FAIL: %s is not readable in the build\n", name);
        std::exit(1);
    }
    return net;
}

static uint64_t value_of(vpiHandle net) {
    s_vpi_value value;
    value.format = vpiIntVal;
    vpi_get_value(net, &value);
    return static_cast<uint32_t>(value.value.integer);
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

    // SM request ports of every tile
    bench->eval();
    const vpiHandle clock = bench_net("TOP.wmc_tb.clk");
    const vpiHandle valid = bench_net("TOP.wmc_tb.sm_req_valid");
    const vpiHandle ready = bench_net("TOP.wmc_tb.sm_req_ready");
    const int ports = vpi_get(vpiSize, valid);
    if (ports < 1 || ports > 32 || vpi_get(vpiSize, ready) != ports) {
        std::printf("ACTIVITY FAIL: the SM port nets are %d and %d bits wide\n", ports, vpi_get(vpiSize, ready));
        return 1;
    }
    const uint64_t every_port = (uint64_t{1} << ports) - 1;

    // Back-to-back traffic is the longest run of clock edges at which
    // every SM port takes a beat. The ports are read before the edge's
    // time slot is evaluated, as the flops see them.
    uint64_t cycle = 0;
    uint64_t run_first = 0, run_first_ps = 0;
    uint64_t best_first = 0, best_last = 0, best_first_ps = 0, best_last_ps = 0;
    uint64_t clock_before = value_of(clock);

    // The SAIF is opened at the first event at or after the window's start
    // and closed at the first at or after its end. The writer counts the
    // time before the opening into the first value, which the window script
    // takes off again, so the opening time is printed for it.
    std::unique_ptr<VerilatedSaifC> saif;
    bool closed = false;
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
        const bool beats = (value_of(valid) & value_of(ready) & every_port) == every_port;
        context->time(bench->nextTimeSlot());
        bench->eval();

        // beats at a rising clock edge
        const uint64_t clock_now = value_of(clock);
        if (clock_now == 1 && clock_before == 0) {
            cycle++;
            const uint64_t edge_ps = context->time();
            if (beats && run_first == 0) {
                run_first    = cycle;
                run_first_ps = edge_ps;
            }
            if (!beats) run_first = 0;
            if (beats && (best_first == 0 || cycle - run_first > best_last - best_first)) {
                best_first    = run_first;
                best_first_ps = run_first_ps;
                best_last     = cycle;
                best_last_ps  = edge_ps;
            }
        }
        clock_before = clock_now;
    }
    bench->final();
    if (best_first == 0) {
        std::printf("ACTIVITY FAIL: no clock edge at which every SM port took a beat\n");
        return 1;
    }
    std::printf("ACTIVITY traffic %llu ps to %llu ps, cycles %llu to %llu\n",
                static_cast<unsigned long long>(best_first_ps), static_cast<unsigned long long>(best_last_ps),
                static_cast<unsigned long long>(best_first), static_cast<unsigned long long>(best_last));
    if (!closed) {
        std::printf("ACTIVITY FAIL: the run ended before the window closed\n");
        return 1;
    }
    return 0;
}
