// ==============================================================================
// aytos_power_main.cpp : bench run dumping activity in time windows
// ==============================================================================

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include <verilated.h>
#include <verilated_vcd_c.h>

#include "Vaytos_tb.h"

struct Window {
    std::string file;
    double start_ns;
    double end_ns;
    uint64_t start;
    uint64_t end;
};

// ------------------------------------------------------------------------------
// Windows from +dump=FILE,START_NS,END_NS
// ------------------------------------------------------------------------------

static std::vector<Window> read_windows(int argc, char** argv, double ticks_per_ns) {
    std::vector<Window> windows;
    const std::string key = "+dump=";

    for (int index = 1; index < argc; ++index) {
        const std::string argument = argv[index];
        if (argument.compare(0, key.size(), key) != 0) continue;

        const std::string value = argument.substr(key.size());
        const size_t first = value.find(',');
        const size_t second = value.find(',', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            std::fprintf(stderr, "harness: bad window %s\n", argument.c_str());
            std::exit(2);
        }

        Window window;
        window.file = value.substr(0, first);
        window.start_ns = std::atof(value.substr(first + 1, second - first - 1).c_str());
        window.end_ns = std::atof(value.substr(second + 1).c_str());
        window.start = static_cast<uint64_t>(std::llround(window.start_ns * ticks_per_ns));
        window.end = static_cast<uint64_t>(std::llround(window.end_ns * ticks_per_ns));
        if (window.start == 0 || window.end <= window.start) {
            std::fprintf(stderr, "harness: empty window %s\n", argument.c_str());
            std::exit(2);
        }
        windows.push_back(window);
    }

    std::sort(windows.begin(), windows.end(),
              [](const Window& a, const Window& b) { return a.start < b.start; });
    for (size_t index = 1; index < windows.size(); ++index) {
        if (windows[index].start < windows[index - 1].end) {
            std::fprintf(stderr, "harness: windows %s and %s overlap\n",
                         windows[index - 1].file.c_str(), windows[index].file.c_str());
            std::exit(2);
        }
    }
    return windows;
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto top = std::make_unique<Vaytos_tb>(context.get());

    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    std::vector<Window> windows = read_windows(argc, argv, ticks_per_ns);

    VerilatedVcdC trace;
    top->trace(&trace, 99);

    size_t next = 0;
    bool dumping = false;
    int status = 0;

    // ---------------------------------------------------------------------------
    // Event loop
    // ---------------------------------------------------------------------------

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (dumping) trace.dump(now);
        if (!top->eventsPending()) break;
        const uint64_t upcoming = top->nextTimeSlot();

        // Window edges up to the next time slot see the values settled at now.
        // A window opening exactly on the next slot is stamped one tick
        // earlier, so the events of that slot are not written twice.
        while (next < windows.size()) {
            const Window& window = windows[next];
            if (!dumping && window.start <= upcoming) {
                trace.open(window.file.c_str());
                trace.dump(window.start < upcoming ? window.start : window.start - 1);
                dumping = true;
                std::printf("harness: dump %s from %.0f ns\n", window.file.c_str(), window.start_ns);
            } else if (dumping && window.end <= upcoming) {
                trace.dump(window.end);
                trace.close();
                dumping = false;
                std::printf("harness: dump %s to %.0f ns\n", window.file.c_str(), window.end_ns);
                ++next;
            } else {
                break;
            }
        }

        context->time(upcoming);
    }

    // ---------------------------------------------------------------------------
    // Windows the run did not reach
    // ---------------------------------------------------------------------------

    if (dumping) {
        trace.close();
        std::printf("harness: dump %s cut at %.0f ns\n", windows[next].file.c_str(),
                    context->time() / ticks_per_ns);
        ++next;
        status = 1;
    }
    for (; next < windows.size(); ++next) {
        std::printf("harness: dump %s never started\n", windows[next].file.c_str());
        status = 1;
    }

    top->final();
    context->statsPrintSummary();
    return status;
}
