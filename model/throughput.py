#!/usr/bin/env python3
# Candidate-list throughput estimate

import argparse
import collections
import random
import sys

import gen_cases
from bank_hash import PACKAGE_MASKS, bank
from kitwe_model import (
    CFG_CTU_START, CONFIG_TYPE_LSB, CORES, CTU_UNITS, LANES, COMPRESSED_FIELDS,
    Cluster, Request, decode_commit, unpack,
)

LANE_INTERVAL = 4
LANE_QUEUE = 2
PIPELINE_TAIL = 7
MEMORIES = ("bank0", "bank1", "bank2", "bank3", "buffer", "col")


# Per-request memory reads, from the model state at the time of the request

def request_reads(cluster, part, request, last_commit):
    x, y = request.x, request.y
    wu, hu = request.width_units, request.height_units
    positions = {"A1": (x - 1, y + hu - 1), "B1": (x + wu - 1, y - 1), "B0": (x + wu, y - 1),
                 "A0": (x - 1, y + hu), "B2": (x - 1, y - 1)}
    names = ("A1", "B1") if request.ibc else ("A1", "B1", "B0", "A0", "B2")
    reads = []
    seen = [last_commit] if last_commit is not None else []
    for name in names:
        ux, uy = positions[name]
        if not part.inside_picture(ux, uy):
            continue
        if 0 <= ux < CTU_UNITS and 0 <= uy < CTU_UNITS:
            memory = f"bank{bank(PACKAGE_MASKS, ux, uy)}"
        elif (ux == -1 and 0 <= uy < CTU_UNITS) or (uy == -1 and 0 <= ux < CTU_UNITS):
            memory = "buffer"
        else:
            # Above-left and above-right records sit in registers; other units are not coded yet
            continue
        record = cluster.neighbor(part, ux, uy)
        if record is None:
            continue
        # A neighbor inside a CU already read, or inside the last committed CU, is not read again
        if any(record is other for other in seen):
            continue
        seen.append(record)
        reads.append(memory)

    if not request.ibc:
        c0x, c0y = x + wu, y + hu
        usable = c0y <= CTU_UNITS - 1 and part.inside_picture(c0x, c0y)
        if usable:
            reads.append("col")
            values = unpack(COMPRESSED_FIELDS, cluster.collocated_word(part, c0x, c0y))
            usable = values["dir"] != 0
        if not usable:
            reads.append("col")
    return reads


def commit_cost(part, record):
    loads = [0] * 4
    right_column = 0
    for uy in range(record.cu_y, record.cu_y + (1 << record.cu_h)):
        for ux in range(record.cu_x, record.cu_x + (1 << record.cu_w)):
            if part.inside_picture(ux, uy):
                loads[bank(PACKAGE_MASKS, ux, uy)] += 1
                if ux == CTU_UNITS - 1:
                    right_column += 1
    return max(loads), right_column


def trace_case(case):
    # Replay the case and note what each op costs the partition
    cluster = Cluster(case.initial)
    traces = [[] for _ in range(CORES)]
    last_commit = [None] * CORES
    for core, index in case.order:
        kind, lane, payload = case.ops[core][index]
        part = cluster.partitions[core]
        if kind == gen_cases.OP_WORD and payload >> 63:
            ctu_start = (payload >> CONFIG_TYPE_LSB & 15) == CFG_CTU_START
            cluster.request(core, lane, payload)
            if ctu_start:
                last_commit[core] = None
                fills = {"buffer": CTU_UNITS if part.row > 0 else 0, "col": 64}
                traces[core].append(("start", fills))
            else:
                traces[core].append(("config",))
        elif kind == gen_cases.OP_WORD:
            reads = request_reads(cluster, part, Request.decode(payload), last_commit[core])
            cluster.request(core, lane, payload)
            traces[core].append(("request", lane, reads))
        elif kind == gen_cases.OP_COMMIT:
            record, _, _ = decode_commit(payload)
            writes, column_writes = commit_cost(part, record)
            cluster.commit_port(core, payload)
            last_commit[core] = part.motion[record.cu_y * CTU_UNITS + record.cu_x]
            traces[core].append(("commit", writes, column_writes))
    return traces


# Cycle model of one partition

class PartitionTiming:
    def __init__(self, trace, overlap=False):
        self.trace = trace
        self.overlap = overlap
        self.cycle = 0
        self.queues = {memory: collections.deque() for memory in MEMORIES}
        self.fills = {memory: 0 for memory in MEMORIES}
        self.outstanding = {}
        self.done_at = {}
        self.lane_last = [-LANE_INTERVAL] * LANES
        self.lane_open = [[] for _ in range(LANES)]
        self.blocked_until = 0
        self.bank_busy_until = 0
        self.buffer_busy_until = 0
        self.first_accept = None
        self.last_done = 0
        self.requests = 0
        self.commit_cycles = 0
        self.fill_stalls = 0
        self.waiting = []

    def in_flight(self):
        return any(count > 0 for count in self.outstanding.values())

    def drained(self):
        return not self.in_flight() and all(self.cycle >= done + PIPELINE_TAIL for done in self.done_at.values())

    def accept(self, lane, reads):
        number = len(self.outstanding)
        self.outstanding[number] = len(reads)
        self.lane_open[lane].append(number)
        self.lane_last[lane] = self.cycle
        self.requests += 1
        if self.first_accept is None:
            self.first_accept = self.cycle
        if not reads:
            self.done_at[number] = self.cycle + 1
        else:
            self.waiting.append((max(self.cycle + 1, self.blocked_until), number, reads))

    def serve(self):
        # Queue the reads whose start cycle has come
        still = []
        for start, number, reads in self.waiting:
            if self.cycle >= start:
                for memory in reads:
                    self.queues[memory].append(number)
            else:
                still.append((start, number, reads))
        self.waiting = still

        # One read per memory per cycle; commit writes take precedence, fills take idle slots
        for memory in MEMORIES:
            busy = (memory.startswith("bank") and self.cycle < self.bank_busy_until) or \
                   (memory == "buffer" and self.cycle < self.buffer_busy_until)
            if busy:
                continue
            if self.queues[memory]:
                number = self.queues[memory].popleft()
                self.outstanding[number] -= 1
                if self.outstanding[number] == 0:
                    self.done_at[number] = self.cycle + 1
                    self.last_done = max(self.last_done, self.cycle + 1)
            elif self.fills[memory]:
                self.fills[memory] -= 1

        for lane in range(LANES):
            self.lane_open[lane] = [number for number in self.lane_open[lane] if self.outstanding[number] > 0]

    def run(self):
        position = 0
        trace = self.trace
        limit = 50_000_000
        while position < len(trace):
            entry = trace[position]
            if entry[0] == "request":
                # Gather the run of requests up to the next barrier, per lane in order
                end = position
                while end < len(trace) and trace[end][0] == "request":
                    end += 1
                pending = [collections.deque() for _ in range(LANES)]
                for _, lane, reads in trace[position:end]:
                    pending[lane].append(reads)
                while any(pending):
                    for lane in range(LANES):
                        if pending[lane] and self.cycle - self.lane_last[lane] >= LANE_INTERVAL \
                                and len(self.lane_open[lane]) < LANE_QUEUE:
                            self.accept(lane, pending[lane].popleft())
                    self.serve()
                    self.cycle += 1
                position = end
            elif entry[0] == "commit":
                # Writes start once the reads of earlier requests are done
                _, writes, column_writes = entry
                while self.in_flight():
                    self.serve()
                    self.cycle += 1
                start = self.cycle
                self.bank_busy_until = start + writes
                self.buffer_busy_until = start + column_writes
                if not self.overlap:
                    self.blocked_until = start + max(writes, column_writes)
                self.commit_cycles += max(writes, column_writes)
                self.serve()
                self.cycle += 1
                position += 1
            else:
                # Configuration waits until nothing is in flight
                while not self.drained() or self.cycle < self.blocked_until:
                    self.serve()
                    self.cycle += 1
                if entry[0] == "start":
                    while self.fills["buffer"] or self.fills["col"]:
                        self.fill_stalls += 1
                        self.serve()
                        self.cycle += 1
                    if self.first_accept is not None:
                        self.fills.update(entry[1])
                self.serve()
                self.cycle += 1
                position += 1
            if self.cycle > limit:
                raise AssertionError("cycle model did not finish")
        while self.in_flight():
            self.serve()
            self.cycle += 1
        if self.requests and self.last_done <= self.first_accept:
            raise AssertionError("no request finished")
        return (self.last_done - self.first_accept) / (self.requests / LANES)


def estimate(case, label, overlap=False, quiet=False):
    traces = trace_case(case)
    figures = []
    reads = collections.Counter()
    requests = 0
    for core, trace in enumerate(traces):
        if not any(entry[0] == "request" for entry in trace):
            continue
        model = PartitionTiming(trace, overlap)
        figure = model.run()
        for entry in trace:
            if entry[0] == "request":
                reads.update(entry[2])
                requests += 1
        figures.append(figure)
        if quiet:
            continue
        print(f"throughput: {label} core {core}: {model.requests} requests, {model.commit_cycles} commit write "
              f"cycles, {model.fill_stalls} fill stall cycles, cycles_per_list {figure:.2f}", flush=True)
    per_request = " ".join(f"{memory} {reads[memory] / requests:.2f}" for memory in MEMORIES)
    if not quiet:
        print(f"throughput: {label} reads per request: {per_request}")
    mean = sum(figures) / len(figures)
    print(f"cycles_per_list {label} {mean:.2f}")
    return mean


def mix_case(name, seed, style, width, height):
    picture = gen_cases.Picture(width, height, 0, col_base=0, out_base=0x20000,
                                scale=gen_cases.scale_table((256, 512, -384, 160), (-256, -512)))
    columns, rows = picture.columns(), picture.rows()
    rng = random.Random(seed)
    case = gen_cases.Case(name, seed, gen_cases.memory_image(rng, [(0, columns * rows)]))
    gen_cases.code_picture(case, picture, style)
    return case


def main():
    global LANE_INTERVAL
    parser = argparse.ArgumentParser(description="Estimate cycles per candidate list per lane")
    parser.add_argument("--seed", type=int, default=20)
    parser.add_argument("--lane-interval", type=int, default=LANE_INTERVAL,
                        help="least cycles between two requests accepted by one lane")
    arguments = parser.parse_args()
    LANE_INTERVAL = arguments.lane_interval
    print(f"throughput: a lane accepts a request every {LANE_INTERVAL} cycles at most", flush=True)
    print(f"throughput: {LANES} lanes per partition", flush=True)

    print("throughput: building the workload mix", flush=True)
    workload = gen_cases.case_workload(arguments.seed + 101)
    estimate(workload, "workload")

    print("throughput: building the edge-heavy mix", flush=True)
    edges = mix_case("edges", arguments.seed, gen_cases.Style(edge=True), 256, 512)
    estimate(edges, "edges")

    # Commit share: the same mix with commits left out of the cycle count
    print("throughput: workload without commit writes", flush=True)
    figures = []
    for trace in trace_case(workload):
        stripped = [entry if entry[0] != "commit" else ("commit", 0, 0) for entry in trace]
        figures.append(PartitionTiming(stripped).run())
    print(f"cycles_per_list workload_reads_only {sum(figures) / len(figures):.2f}")

    # Later requests read other units while a commit writes
    print("throughput: workload and edges with reads overlapping commit writes", flush=True)
    estimate(workload, "workload_overlap", overlap=True, quiet=True)
    estimate(edges, "edges_overlap", overlap=True, quiet=True)

    # Sensitivity to the number of requests per commit
    for low, high in ((28, 36), (60, 68)):
        style = gen_cases.Style(requests=(low, high))
        case = mix_case(f"workload_{low + 4}", arguments.seed, style, 1024, 512)
        estimate(case, f"workload_{low + 4}_requests_per_commit", quiet=True)
    print("throughput: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
