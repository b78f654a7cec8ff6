import argparse
import sys
from dataclasses import dataclass, field

PHI_COLUMNS = 16
ETA_TOWERS = 16
LANES = 16
PARTITIONS = 4
COLUMNS_PER_PARTITION = 4
HALO_COLUMNS = 2
BLOCKS = 16
LIST_LENGTH = 8
CANDIDATES_PLANNED = 16
CANDIDATES_MIN = 8

TOWER_BITS = 3
LANE_BITS = 48
CROSSING_BITS = 12
CROSSING_MASK = (1 << CROSSING_BITS) - 1
SUM_BITS = 6
POSITION_BITS = 8
CANDIDATE_BITS = SUM_BITS + POSITION_BITS

LATENCY_DEPTH = 512
ACCEPT_LATENCY_MIN = 24
ACCEPT_LATENCY_MAX = 500
ACCEPT_LATENCY_DEFAULT = 100
SEED_THRESHOLD_DEFAULT = 4
MASK_WORDS = 8
CONFIG_WORDS = 2 * MASK_WORDS + 2

EMPTY = (0, 0)


def position(phi, eta):
    return (phi << 4) | eta


def sort_key(candidate):
    window_sum, place = candidate
    return (window_sum << POSITION_BITS) | (~place & 0xFF)


def tower_index(phi, eta):
    return 16 * phi + eta


@dataclass
class Config:
    mask: list = field(default_factory=lambda: [0, 0])
    seed_threshold: list = field(default_factory=lambda: [SEED_THRESHOLD_DEFAULT] * PARTITIONS)
    accept_latency: int = ACCEPT_LATENCY_DEFAULT

    def masked(self, sector, phi, eta):
        return (self.mask[sector] >> tower_index(phi, eta)) & 1 == 1

    def set_mask(self, sector, phi, eta):
        self.mask[sector] |= 1 << tower_index(phi, eta)

    def threshold_word(self):
        word = 0
        for k in range(PARTITIONS):
            word |= (self.seed_threshold[k] & 0x3F) << (8 * k)
        return word

    def words(self):
        result = []
        for sector in range(2):
            for w in range(MASK_WORDS):
                result.append((self.mask[sector] >> (32 * w)) & 0xFFFFFFFF)
        result.append(self.threshold_word())
        result.append(self.accept_latency & 0x1FF)
        return result

    @classmethod
    def from_words(cls, words):
        if len(words) != CONFIG_WORDS:
            raise ValueError(f"configuration needs {CONFIG_WORDS} words, got {len(words)}")
        mask = [0, 0]
        for sector in range(2):
            for w in range(MASK_WORDS):
                mask[sector] |= words[MASK_WORDS * sector + w] << (32 * w)
        thresholds = [(words[16] >> (8 * k)) & 0x3F for k in range(PARTITIONS)]
        return cls(mask, thresholds, clamp_accept_latency(words[17] & 0x1FF))


def clamp_accept_latency(value):
    return min(max(value, ACCEPT_LATENCY_MIN), ACCEPT_LATENCY_MAX)


@dataclass
class Lanes:
    tower: list
    valid: list
    sector: list
    crossing: list

    @classmethod
    def aligned(cls, towers, sector, crossing):
        return cls([list(column) for column in towers], [1] * LANES, [sector] * LANES, [crossing & CROSSING_MASK] * LANES)

    def pack(self):
        tower_bus = 0
        for k in range(LANES):
            for e in range(ETA_TOWERS):
                tower_bus |= (self.tower[k][e] & 0x7) << (LANE_BITS * k + TOWER_BITS * e)
        valid_bus = 0
        sector_bus = 0
        crossing_bus = 0
        for k in range(LANES):
            valid_bus |= (self.valid[k] & 1) << k
            sector_bus |= (self.sector[k] & 1) << k
            crossing_bus |= (self.crossing[k] & CROSSING_MASK) << (CROSSING_BITS * k)
        return (crossing_bus << 800) | (sector_bus << 784) | (valid_bus << 768) | tower_bus

    @classmethod
    def unpack(cls, value):
        tower = [[(value >> (LANE_BITS * k + TOWER_BITS * e)) & 0x7 for e in range(ETA_TOWERS)] for k in range(LANES)]
        valid = [(value >> (768 + k)) & 1 for k in range(LANES)]
        sector = [(value >> (784 + k)) & 1 for k in range(LANES)]
        crossing = [(value >> (800 + CROSSING_BITS * k)) & CROSSING_MASK for k in range(LANES)]
        return cls(tower, valid, sector, crossing)


@dataclass
class GridResult:
    valid: int
    sector: int
    crossing: int
    candidates: list
    alignment_error: bool

    def entry(self):
        return pack_entry(self.candidates, self.crossing, self.sector, self.valid)


def pack_entry(candidates, crossing, sector, valid):
    value = 0
    for i, (window_sum, place) in enumerate(candidates):
        value |= ((window_sum << POSITION_BITS) | place) << (CANDIDATE_BITS * i)
    value |= (crossing & CROSSING_MASK) << 112
    value |= (sector & 1) << 124
    value |= (valid & 1) << 125
    return value


def unpack_entry(value):
    candidates = []
    for i in range(LIST_LENGTH):
        field_value = (value >> (CANDIDATE_BITS * i)) & ((1 << CANDIDATE_BITS) - 1)
        candidates.append((field_value >> POSITION_BITS, field_value & 0xFF))
    crossing = (value >> 112) & CROSSING_MASK
    sector = (value >> 124) & 1
    valid = (value >> 125) & 1
    return candidates, crossing, sector, valid


def entry_sector(value):
    return (value >> 124) & 1


def candidate_buses(candidates):
    sum_bus = 0
    position_bus = 0
    for i, (window_sum, place) in enumerate(candidates):
        sum_bus |= window_sum << (SUM_BITS * i)
        position_bus |= place << (POSITION_BITS * i)
    return sum_bus, position_bus


# input stage

def reference_lane(lanes):
    for k in range(LANES):
        if lanes.valid[k]:
            return k
    return None


def grid_header(lanes):
    k = reference_lane(lanes)
    if k is None:
        return 0, 0, 0
    return 1, lanes.sector[k], lanes.crossing[k] & CROSSING_MASK


def alignment_error(lanes):
    k = reference_lane(lanes)
    if k is None:
        return False
    for j in range(LANES):
        if not lanes.valid[j]:
            continue
        if lanes.sector[j] != lanes.sector[k] or lanes.crossing[j] != lanes.crossing[k]:
            return True
    return False


def masked_grid(lanes, config):
    valid, sector, crossing = grid_header(lanes)
    towers = []
    for phi in range(PHI_COLUMNS):
        column = []
        for eta in range(ETA_TOWERS):
            if not lanes.valid[phi] or config.masked(sector, phi, eta):
                column.append(0)
            else:
                column.append(lanes.tower[phi][eta])
        towers.append(column)
    return towers


def partition_columns(towers, partition_index):
    first = COLUMNS_PER_PARTITION * partition_index - HALO_COLUMNS
    width = COLUMNS_PER_PARTITION + 2 * HALO_COLUMNS
    return [towers[(first + j) % PHI_COLUMNS] for j in range(width)]


# partition

def window_sums(columns):
    phi_sums = []
    for j in range(1, len(columns) - 1):
        phi_sums.append([columns[j - 1][eta] + columns[j][eta] + columns[j + 1][eta] for eta in range(ETA_TOWERS)])
    windows = []
    for column in phi_sums:
        windows.append([sum(column[e] for e in (eta - 1, eta, eta + 1) if 0 <= e < ETA_TOWERS) for eta in range(ETA_TOWERS)])
    return windows


def grid_windows(towers):
    wrapped = [towers[PHI_COLUMNS - 1]] + list(towers) + [towers[0]]
    return window_sums(wrapped)


def window_at(windows, column, eta):
    if 0 <= eta < ETA_TOWERS:
        return windows[column][eta]
    return 0


def local_maximum(windows, column, eta):
    centre = windows[column][eta]
    lower = (
        window_at(windows, column - 1, eta - 1),
        window_at(windows, column - 1, eta),
        window_at(windows, column - 1, eta + 1),
        window_at(windows, column, eta - 1),
    )
    higher = (
        window_at(windows, column + 1, eta - 1),
        window_at(windows, column + 1, eta),
        window_at(windows, column + 1, eta + 1),
        window_at(windows, column, eta + 1),
    )
    return all(centre > value for value in lower) and all(centre >= value for value in higher)


def block_candidates(grid_columns, partition_index, seed_threshold):
    windows = window_sums(grid_columns)
    blocks = []
    for column_pair in range(2):
        for m in range(8):
            pick = EMPTY
            for local_column in (2 * column_pair, 2 * column_pair + 1):
                for eta in (2 * m, 2 * m + 1):
                    # window column 0 is local column -1
                    index = local_column + 1
                    centre = windows[index][eta]
                    if pick == EMPTY and centre > seed_threshold and local_maximum(windows, index, eta):
                        phi = COLUMNS_PER_PARTITION * partition_index + local_column
                        pick = (centre, position(phi, eta))
            blocks.append(pick)
    return blocks


def reduce_pairs(blocks, candidates=CANDIDATES_PLANNED):
    if not CANDIDATES_MIN <= candidates <= BLOCKS:
        raise ValueError(f"CANDIDATES must be {CANDIDATES_MIN} to {BLOCKS}, got {candidates}")
    pairs = BLOCKS - candidates
    reduced = []
    for j in range(pairs):
        reduced.append(max(blocks[2 * j], blocks[2 * j + 1], key=sort_key))
    return reduced + blocks[2 * pairs:]


def best_eight(candidates):
    ranked = sorted(candidates, key=sort_key, reverse=True)[:LIST_LENGTH]
    return ranked + [EMPTY] * (LIST_LENGTH - len(ranked))


def finder_list(grid_columns, partition_index, seed_threshold, candidates=CANDIDATES_PLANNED):
    blocks = block_candidates(grid_columns, partition_index, seed_threshold)
    return best_eight(reduce_pairs(blocks, candidates))


# merge and grid

def merge_lists(lists):
    return best_eight([candidate for partition_list in lists for candidate in partition_list])


def grid_list(towers, config, candidates=CANDIDATES_PLANNED):
    lists = []
    for k in range(PARTITIONS):
        lists.append(finder_list(partition_columns(towers, k), k, config.seed_threshold[k], candidates))
    return merge_lists(lists)


def process_grid(lanes, config, candidates=CANDIDATES_PLANNED):
    valid, sector, crossing = grid_header(lanes)
    towers = masked_grid(lanes, config)
    return GridResult(valid, sector, crossing, grid_list(towers, config, candidates), alignment_error(lanes))


# accepts and readout

def accepted_grid(accept_edge, accept_latency):
    return accept_edge - accept_latency


def pair_base(address, sector_history):
    if sector_history[address % LATENCY_DEPTH]:
        return (address - 1) % LATENCY_DEPTH
    return address % LATENCY_DEPTH


def readout_words(first_entry, second_entry):
    low = (1 << 64) - 1
    return [first_entry & low, first_entry >> 64, second_entry & low, second_entry >> 64]


def buffer_readout(buffer, address):
    sector_history = [entry_sector(value) for value in buffer]
    base = pair_base(address, sector_history)
    return readout_words(buffer[base], buffer[(base + 1) % LATENCY_DEPTH])


def grid_readout(entries, grid_number):
    base = grid_number - entry_sector(entries[grid_number])
    return base, readout_words(entries[base], entries[base + 1])


# files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def run_case(prefix, candidates):
    config = Config.from_words(read_hex(prefix + ".config.hex"))
    results = []
    for value in read_hex(prefix + ".grids.hex"):
        results.append(process_grid(Lanes.unpack(value), config, candidates))
    return results


def check_case(prefix, results):
    lists = read_hex(prefix + ".lists.hex")
    alignment = read_hex(prefix + ".alignment.hex")
    mismatches = 0
    if len(lists) != len(results) or len(alignment) != len(results):
        print(f"{prefix}: {len(results)} grids, {len(lists)} lists, {len(alignment)} alignment lines")
        return 1
    for number, result in enumerate(results):
        if result.entry() != lists[number] or int(result.alignment_error) != alignment[number]:
            mismatches += 1
            if mismatches <= 10:
                print(f"{prefix}: grid {number}: model {result.entry():032x} {int(result.alignment_error)}, file {lists[number]:032x} {alignment[number]}")
    print(f"{prefix}: {len(results)} grids, {mismatches} mismatches")
    return mismatches


def main(arguments=None):
    parser = argparse.ArgumentParser(description="jet-core trigger reference model")
    parser.add_argument("cases", nargs="+", help="case path without suffix, for example tests/cases/seam")
    parser.add_argument("--candidates", type=int, default=CANDIDATES_PLANNED, help="CANDIDATES of jet_pkg, 8 to 16")
    parser.add_argument("--check", action="store_true", help="compare with the case's lists and alignment files")
    options = parser.parse_args(arguments)

    failures = 0
    for prefix in options.cases:
        results = run_case(prefix, options.candidates)
        if options.check:
            failures += check_case(prefix, results)
        else:
            for result in results:
                print(f"{result.entry():032x} {int(result.alignment_error)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
