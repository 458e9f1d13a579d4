# Registered copies of one signal (named *_copy) are mapped to single-bit flip-flops and
# marked keep, or Yosys merges them back into one flip-flop. simplemap splits every bit,
# also of a vector that leaves its module whole, where splitcells splits only bits that
# feed different cells. Every synthesis of the project runs this after read_slang
# (flow/copy_check.py verifies the result).
simplemap w:*_copy %ci1 c:* %i
setattr -set keep 1 w:*_copy %ci1 c:* %i
