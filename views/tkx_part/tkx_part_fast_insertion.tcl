set part_insertion_ns 0.797
