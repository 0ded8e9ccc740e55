# Cells by module from the synthesis cell usage report

# name each module's block, and the whole design's
/^=== / {
  module = $2
  if (module == "design") {
    module = "total"
  }
  order[++count] = module
  next
}

# take the block's cell count and area
$NF == "cells" && module != "" {
  cells[module] = $1
  area[module] = $2
  next
}

# count flops by their cell name
/DFF/ && module != "" {
  flops[module] += $1
}

END {
  if (count == 0 || !("total" in cells)) {
    print "cells_by_module.awk: no module blocks or no design total" > "/dev/stderr"
    exit 1
  }
  printf "%-16s %8s %7s %10s\n", "module", "cells", "flops", "area_um2"
  for (position = 1; position <= count; position++) {
    module = order[position]
    if (!(module in cells)) {
      print "cells_by_module.awk: no cell count for " module > "/dev/stderr"
      exit 1
    }
    printf "%-16s %8d %7d %10.1f\n", module, cells[module], flops[module], area[module]
  }
}
