set part_insertion_ns 1.563
