"""Hamming array and match writer."""

from model.common import pack

FEATURES = 256
DISTANCE_NONE = 511


def groups(lanes):
    return -(-FEATURES // lanes)


def reference_reads(lanes):
    return FEATURES * groups(lanes)


def distance(a, b):
    return bin(a ^ b).count("1")


def top_two(query, references, prev_count):
    """Best and second distance with the best index, strict update."""
    best = DISTANCE_NONE
    second = DISTANCE_NONE
    index = 0
    for j in range(prev_count):
        d = distance(query, references[j])
        if d < best:
            second = best
            best = d
            index = j
        elif d < second:
            second = d
    return best, second, index


def result_order(lanes, cur_count):
    """Query indices in the order the lanes deliver their results."""
    count = groups(lanes)
    order = []
    for g in range(count):
        for k in range(lanes):
            query = k * count + g
            if query < cur_count:
                order.append(query)
    return order


def lane_results(lanes, cur_desc, prev_desc, cur_count, prev_count):
    """(query, best, second, best index) for every query, in delivery order."""
    results = []
    for query in result_order(lanes, cur_count):
        best, second, index = top_two(cur_desc[query], prev_desc, prev_count)
        results.append((query, best, second, index))
    return results


def passes(best, second, ratio, dist_limit):
    return 16 * best < ratio * second and best < dist_limit


def match_word(query_coord, reference_coord):
    """Match RAM word from two coordinate bank words ({x, y}, x on top)."""
    return pack([(reference_coord, 32), (query_coord, 32)])


def matches(lanes, cur_desc, prev_desc, cur_coord, prev_coord,
            cur_count, prev_count, ratio, dist_limit):
    """Match RAM words in the order written."""
    words = []
    for query, best, second, index in lane_results(
            lanes, cur_desc, prev_desc, cur_count, prev_count):
        if passes(best, second, ratio, dist_limit):
            words.append(match_word(cur_coord[query], prev_coord[index]))
    return words
