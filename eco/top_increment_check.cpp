// Drives top_increment_check with every r below 64 and every 21-bit weight
// and counts the inputs where the design and the reference differ. Exits
// with 1 when any differ or when fewer than 2^27 inputs were compared.
#include "Vtop_increment_check.h"
#include <cstdio>

int main() {
  Vtop_increment_check check;
  unsigned long compared = 0, differ = 0;
  for (unsigned r = 0; r < 64; r++) {
    for (unsigned w = 0; w < (1u << 21); w++) {
      check.r = r;
      check.w = w;
      check.eval();
      compared++;
      if (check.design_value != check.reference_value) {
        if (differ < 5) {
          std::printf("differ: r %u, w %u, design %u, reference %u\n", r, w,
                      (unsigned)check.design_value, (unsigned)check.reference_value);
        }
        differ++;
      }
    }
  }
  bool passed = differ == 0 && compared == (1ul << 27);
  std::printf("top increment check: %lu inputs compared, %lu differ: %s\n", compared, differ,
              passed ? "PASS" : "FAIL");
  return passed ? 0 : 1;
}
