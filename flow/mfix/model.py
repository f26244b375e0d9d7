"""Access decode of the AXI4-Lite register block, as words over its registers' states.

The patch names the nets that it taps by these functions, and the plan checks each
named net against its function on the simulation's random words.
"""

import netlist

MASK = netlist.MASK


def state(name):
    return netlist.word("flop:" + name)


def vector(name, width):
    return [state(f"{name}[{index}]") for index in range(width)]


def inverse(value):
    return MASK ^ value


def select(choice, first, second):
    return [(choice & one) | (inverse(choice) & other) for one, other in zip(first, second)]


def equals(bits, number):
    result = MASK
    for index, bit in enumerate(bits):
        result &= bit if (number >> index) & 1 else inverse(bit)
    return result


def functions():
    axi_rst = state("u_clk_rst.axi_rst")
    core_rst = state("u_clk_rst.core_rst")
    phase = state("u_clk_rst.phase")

    # channel heads
    aw_count = vector("u_axi.aw_count", 2)
    w_count = vector("u_axi.w_count", 2)
    ar_count = vector("u_axi.ar_count", 2)
    aw_arrived = state("u_axi.aw_valid_in") & state("u_axi.aw_ready_last")
    w_arrived = state("u_axi.w_valid_in") & state("u_axi.w_ready_last")
    ar_arrived = state("u_axi.ar_valid_in") & state("u_axi.ar_ready_last")
    aw_held = aw_count[0] | aw_count[1]
    w_held = w_count[0] | w_count[1]
    ar_held = ar_count[0] | ar_count[1]
    aw_head = select(aw_held, vector("u_axi.aw_slot0", 10), vector("u_axi.aw_word_in", 10))
    w_head = select(w_held, vector("u_axi.w_slot0", 36), vector("u_axi.w_beat_in", 36))
    pending = [aw_count[0] ^ aw_arrived, aw_count[1] ^ (aw_count[0] & aw_arrived)]
    ar_head = select(ar_held, vector("u_axi.ar_slot0", 12), vector("u_axi.ar_word_in", 10) + pending)

    # access choice
    write_ready = (aw_held | aw_arrived) & (w_held | w_arrived) & inverse(state("u_axi.b_valid"))
    read_ready = (ar_held | ar_arrived) & inverse(state("u_axi.r_valid"))
    read_older = inverse(ar_head[10] | ar_head[11])
    write_turn = inverse(axi_rst) & write_ready & inverse(read_ready & read_older)
    read_turn = inverse(axi_rst) & read_ready & (read_older | inverse(write_ready))
    perform = inverse(phase) & (write_turn | read_turn)
    word = select(write_turn, aw_head, ar_head[:10])

    # register access
    listed = 0
    for number in range(10):
        listed |= equals(word, number)
    writable = inverse(equals(word, 4) | equals(word, 5) | equals(word, 6) | equals(word, 7) | equals(word, 9))
    access_error = core_rst | inverse(listed) | (write_turn & inverse(writable))
    reg_write = perform & write_turn & inverse(access_error)
    high_zero = MASK
    for bit in word[2:]:
        high_zero &= inverse(bit)

    table = {
        "core_rst": core_rst,
        "phase": phase,
        "busy": state("u_seq.busy"),
        "perform": perform,
        "read_turn": read_turn,
        "reg_write": reg_write,
        "word_high_zero": high_zero,
        "word0": word[0],
        "word1": word[1],
        "strb0": w_head[32],
        "w_held": w_held,
        "status_write": reg_write & equals(word, 1) & w_head[32],
    }
    for number in (1, 3, 9):
        table[f"sel{number}"] = equals(word, number)
    for index in range(8):
        table[f"data{index}"] = w_head[index]
    table["w_slot0_4"] = state("u_axi.w_slot0[4]")
    table["w_beat_in_4"] = state("u_axi.w_beat_in[4]")
    return table
