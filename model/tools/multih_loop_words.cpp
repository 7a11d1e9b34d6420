// Case-file loop lines of the correlative multi-h detector, one per band of multih_correlative_loop
#include "tlmrx/multih_correlative.hpp"

#include <cstdint>
#include <cstdio>

int main() {
  // Every rate of the waveform page in 1 kb/s steps, a line where the word changes
  std::uint32_t last = 0;
  for (int kilobits = 500; kilobits <= 1500; kilobits++) {
    const std::uint32_t word = tlmrx::multih_correlative_loop(kilobits * 1.0e3);
    if (kilobits > 500 && word == last) continue;
    char rate[16] = "0";
    if (kilobits > 500) std::snprintf(rate, sizeof rate, "%ge6", kilobits / 1.0e3);
    std::printf("loop multih %-7s 0x%08x\n", rate, word);
    last = word;
  }
  return 0;
}
