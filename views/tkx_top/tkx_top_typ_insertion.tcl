set part_insertion_ns 2.296
