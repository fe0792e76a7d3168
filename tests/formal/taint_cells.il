# ---------------------------------------------------------------------------
# taint_cells.il : taint set and read cells for the lane taint proof
# ---------------------------------------------------------------------------

# Marks A as possibly different in the mutant where SET is high
module \taint_set
  wire width 32 input 1 \A
  wire width 32 input 2 \SET
  wire width 32 output 3 \Y
  wire width 32 \CLEAR
  cell $not \invert
    parameter \A_SIGNED 0
    parameter \A_WIDTH 32
    parameter \Y_WIDTH 32
    connect \A \SET
    connect \Y \CLEAR
  end
  cell $set_tag \mark
    parameter \WIDTH 32
    parameter \TAG "mutant"
    connect \A \A
    connect \SET \SET
    connect \CLR \CLEAR
    connect \Y \Y
  end
end

# Taint of each bit of A
module \taint_get
  wire width 64 input 1 \A
  wire width 64 output 2 \Y
  cell $get_tag \read
    parameter \WIDTH 64
    parameter \TAG "mutant"
    connect \A \A
    connect \Y \Y
  end
end
