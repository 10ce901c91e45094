# Cuero-RDO cycle model

import collections

import rdo_model as m

LANES = m.LANES
IDS = m.ENGINE_IDS
OPS = 4
STREAMS = 32
ORDER_DEPTH = m.ORDER_DEPTH
MASK32 = 0xFFFFFFFF

# Collector sequencer states
IDLE, COPY, READ, FILL, WRITE, RETIRE = range(6)

# Store command kinds on cw
KIND_WRITE, KIND_COPY_READ, KIND_COPY_WRITE, KIND_RETIRE = range(4)
SOURCE_READ = 3

# Register words
ADDR_ID, ADDR_CTRL, ADDR_CONFIG, ADDR_STATUS, ADDR_INIT_WORD, ADDR_INIT_CMD, ADDR_ROUNDS = range(7)
ADDR_RATES, ADDR_COMMITS = 8, 9
ID_VALUE = 0x52444F01


def mix(value):
    x = (value * 0x9E3779B1) & MASK32
    x ^= x >> 15
    x = (x * 0x85EBCA77) & MASK32
    x ^= x >> 13
    return x


class Group:
    """A group on its way through the block, with the bench's index as its label."""

    __slots__ = ("label", "tag", "first", "last", "stream", "src_set", "page", "round", "bins")

    def __init__(self, label, tag, bins):
        fields = m.split_tag(tag)
        self.label = label
        self.tag = tag
        self.first = fields["first"]
        self.last = fields["last"]
        self.stream = fields["stream"]
        self.src_set = fields["src_set"]
        self.page = fields["page"]
        self.round = fields["round"]
        self.bins = bins


EMPTY_GROUP = Group(-1, 0, 16)


class Marker:
    __slots__ = ("slot", "init", "set", "page", "all_pages", "winner", "round")

    def __init__(self, slot, init, set_, page, all_pages, winner, round_):
        self.slot = slot
        self.init = init
        self.set = set_
        self.page = page
        self.all_pages = all_pages
        self.winner = winner
        self.round = round_


# Dispatcher

class Dispatch:
    def __init__(self, engines_per_lane):
        self.exists = [e % 4 < engines_per_lane for e in range(IDS)]
        self.limit = LANES * engines_per_lane
        self.rst_pin_q = 0
        self.command_valid_near = 0
        self.command_near = 0
        self.order_free_near = 0
        self.slot_freed_near = [0] * OPS
        self.skid_valid = [0, 0]
        self.skid = [EMPTY_GROUP, EMPTY_GROUP]
        self.coef_ready_q = 0
        self.stream_open_head = 0
        self.stream_round_head = 0
        self.lookup_engine = 0
        self.follows = 0
        self.sent_engine = 0
        self.stream_open = [0] * STREAMS
        self.stream_engine = [0] * STREAMS
        self.stream_round = [0] * STREAMS
        self.engine_open = [0] * IDS
        self.engine_round = [0] * IDS
        self.engine_credits = [0] * IDS
        self.engine_holds = [[0] * IDS for _ in range(4)]
        self.first_fields = [[(0, 0)] * IDS for _ in range(4)]
        self.credit_q = [0] * IDS
        self.has_credit = [0] * IDS
        self.round_live = [0] * 4
        self.round_decided = [0] * 4
        self.round_current = 0
        self.round_started = 0
        self.round_candidates = [0] * 4
        self.round_full = [0] * 4
        self.open_streams = 0
        self.streams_full = 0
        self.rr_mask = MASK32
        self.order_credits = ORDER_DEPTH
        self.order_room = 1
        self.any_open = 0
        self.op_valid = [0] * OPS
        self.op_is_init = [0] * OPS
        self.op_rounds = [0] * OPS
        self.op_alloc = 0
        self.init_ack_q = 0
        self.init_busy_q = 0
        self.init_pending = 0
        self.init_set_q = 0
        self.command_hold = 0
        # Outputs
        self.grp_valid_q = 0
        self.grp_op = 0
        self.grp_engine = 0
        self.grp_group = EMPTY_GROUP
        self.grp_marker = None
        self.order_push = 0
        self.order_lane = 0
        self.order_tag = EMPTY_GROUP
        self.op_push = 0
        self.op_fields = None
        self.rounds_undecided = 0
        self.rounds_current = 0
        self.rounds_ops = 0

    @property
    def coef_ready(self):
        return self.coef_ready_q & self.rst_pin_q

    @property
    def command_taken(self):
        return self.command_hold & 1

    def tick(self, rst_n, coef_valid, coef, enable, engine_credit, command_valid, command, order_free,
             slot_freed, init_request, init_set):
        reset = not self.rst_pin_q
        order_free_near = self.order_free_near
        live_before = sum(self.round_live[r] << r for r in range(4))
        current_before = self.round_current
        coef_push = coef_valid and self.coef_ready
        head = self.skid[0]
        tail = self.skid[1]
        head_valid = self.skid_valid[0]
        hr = head.round

        # Stream of the head
        stream_open_head = self.stream_open_head
        stream_engine_head = self.sent_engine if self.follows else self.lookup_engine

        # Engine choice
        credit_available = [self.has_credit[e] or self.credit_q[e] for e in range(IDS)]
        holds = self.engine_holds[hr]
        eligible = [self.exists[e] and not self.engine_open[e] and credit_available[e] and not holds[e]
                    for e in range(IDS)]
        pick = None
        for e in range(IDS):
            if eligible[e] and (self.rr_mask >> e) & 1:
                pick = e
                break
        if pick is None:
            for e in range(IDS):
                if eligible[e]:
                    pick = e
                    break
        pick_above = (MASK32 << (pick + 1)) & MASK32 if pick is not None else 0
        if head.first:
            target = pick if pick is not None else 0
            target_valid = pick is not None
        else:
            target = stream_engine_head
            target_valid = True

        # Round and stream checks
        is_current = self.round_started and hr == self.round_current
        is_next = self.round_started and hr == (self.round_current + 1) % 4
        joinable = self.round_live[hr] and not self.round_decided[hr]
        if head.first:
            round_error = self.round_started and not (is_current and joinable) and not (is_next and not self.any_open)
            fifth_wait = is_next and self.round_live[hr]
            round_start = not self.round_started or (is_next and not self.round_live[hr])
            stream_error = self.stream_open_head
            full_error = not round_start and self.round_full[hr]
            streams_error = self.streams_full
            engine_ready = pick is not None
        else:
            round_error = not is_current or (self.stream_open_head and self.stream_round_head != hr)
            fifth_wait = False
            round_start = False
            stream_error = not self.stream_open_head
            full_error = False
            streams_error = False
            engine_ready = credit_available[stream_engine_head]
        breach = head_valid and (round_error or (not fifth_wait and (stream_error or full_error or streams_error)))

        # Commit command checks
        command_commit = (self.command_near >> 15) & 1
        command_round = (self.command_near >> 13) & 3
        command_engine = (self.command_near >> 8) & 31
        command_target = (self.command_near >> 6) & 3
        command_src_set = (self.command_near >> 4) & 3
        command_page = (self.command_near >> 2) & 3
        command_live = self.command_valid_near and self.command_hold == 0
        op_free = not self.op_valid[self.op_alloc]
        command_take = command_live and (not command_commit or op_free)
        init_marker = self.init_pending and op_free and not command_take
        marker_slot = command_take or init_marker
        engine_missing = not self.exists[command_engine]
        round_closed = not self.round_live[command_round] or self.round_decided[command_round]
        no_result = not self.engine_holds[command_round][command_engine]
        first_differs = self.first_fields[command_round][command_engine] != (command_src_set, command_page)
        unfinished = self.engine_open[command_engine] and self.engine_round[command_engine] == command_round
        result_error = no_result or first_differs or unfinished
        commit_marker = command_take and command_commit and not engine_missing and not round_closed \
            and not result_error
        release_take = command_take and not command_commit and not round_closed
        marker = commit_marker or init_marker
        init_take = init_request and not self.init_ack_q and not self.init_busy_q

        # Dispatch decision
        order_ok = not head.last or self.order_room
        dispatch = head_valid and not breach and not fifth_wait and engine_ready and order_ok and not marker_slot
        first_dispatch = dispatch and head.first
        skid_pop = dispatch or breach

        # Entries and rounds freed
        op_done = [self.slot_freed_near[s] and self.op_valid[s] for s in range(OPS)]
        init_done = any(op_done[s] and self.op_is_init[s] for s in range(OPS))
        round_free = [0] * 4
        if release_take:
            round_free[command_round] = 1
        for s in range(OPS):
            if op_done[s] and not self.op_is_init[s]:
                round_free[self.op_rounds[s]] = 1

        # Skid buffer
        kept = [self.skid_valid[1], 0] if skid_pop else list(self.skid_valid)
        from_tail = skid_pop and self.skid_valid[1]
        from_port = coef_push and not kept[0]
        tail_from_port = coef_push and kept[0]
        follows_tail = dispatch and tail.stream == head.stream
        follows_port = dispatch and coef is not None and coef.stream == head.stream

        # Registers without reset
        if from_tail:
            self.stream_open_head = (not head.last) if follows_tail else self.stream_open[tail.stream]
            self.stream_round_head = hr if follows_tail else self.stream_round[tail.stream]
            self.lookup_engine = self.stream_engine[tail.stream]
            self.follows = follows_tail
        elif from_port:
            self.stream_open_head = (not head.last) if follows_port else self.stream_open[coef.stream]
            self.stream_round_head = hr if follows_port else self.stream_round[coef.stream]
            self.lookup_engine = self.stream_engine[coef.stream]
            self.follows = follows_port
        if dispatch:
            self.sent_engine = target
        new_skid = list(self.skid)
        if from_tail:
            new_skid[0] = tail
        elif from_port:
            new_skid[0] = coef
        if tail_from_port:
            new_skid[1] = coef
        if head_valid and head.first and not stream_open_head:
            self.stream_engine[head.stream] = target
            self.stream_round[head.stream] = hr
        if head.first and pick is not None:
            self.engine_round[pick] = hr
            self.first_fields[hr][pick] = (head.src_set, head.page)
        if marker:
            self.op_is_init[self.op_alloc] = init_marker
            self.op_rounds[self.op_alloc] = command_round
        grp_op = marker_slot
        grp_engine = 0 if marker_slot else target & 3
        if marker_slot:
            if init_marker:
                grp_marker = Marker(self.op_alloc, 1, self.init_set_q, 0, 1, 0, 0)
            else:
                grp_marker = Marker(self.op_alloc, 0, command_target, command_page,
                                    command_target != command_src_set, command_engine, command_round)
            self.op_fields = {"slot": self.op_alloc, "init": init_marker,
                              "target": self.init_set_q if init_marker else command_target,
                              "src_set": command_src_set, "page": 0 if init_marker else command_page,
                              "all_pages": init_marker or command_target != command_src_set,
                              "engine": command_engine, "round": command_round}
        else:
            grp_marker = None
        self.grp_op = grp_op
        self.grp_engine = grp_engine
        self.grp_group = head
        self.grp_marker = grp_marker
        self.order_lane = target >> 2
        self.order_tag = head
        if init_take:
            self.init_set_q = init_set
        self.skid = new_skid
        self.command_valid_near = command_valid
        self.command_near = command
        self.order_free_near = order_free
        self.slot_freed_near = list(slot_freed)

        if reset:
            self.skid_valid = [0, 0]
            self.coef_ready_q = 0
            self.credit_q = [0] * IDS
            self.has_credit = list(self.exists)
            self.engine_credits = [2 if x else 0 for x in self.exists]
            self.engine_open = [0] * IDS
            self.stream_open = [0] * STREAMS
            self.open_streams = 0
            self.any_open = 0
            self.streams_full = 0
            self.rr_mask = MASK32
            self.order_credits = ORDER_DEPTH
            self.order_room = 1
            self.round_live = [0] * 4
            self.round_decided = [0] * 4
            self.round_current = 0
            self.round_started = 0
            self.round_full = [0] * 4
            self.engine_holds = [[0] * IDS for _ in range(4)]
            self.round_candidates = [0] * 4
            self.op_valid = [0] * OPS
            self.op_alloc = 0
            self.init_ack_q = 0
            self.init_busy_q = 0
            self.init_pending = 0
            self.command_hold = 0
            self.grp_valid_q = 0
            self.order_push = 0
            self.op_push = 0
            self.rounds_undecided = 0
            self.rounds_current = 0
            self.rounds_ops = 0
        else:
            self.skid_valid = [kept[0] or from_port, kept[1] or tail_from_port]
            self.coef_ready_q = int(bool(enable and not (kept[0] and (kept[1] or coef_push))))

            # Credits and tables
            credit_kept = [self.engine_credits[e] != 0 or self.credit_q[e] for e in range(IDS)]
            credit_spent = [self.engine_credits[e] == 2 or (self.engine_credits[e] == 1 and self.credit_q[e])
                            for e in range(IDS)]
            spend = target if (dispatch and target_valid) else None
            self.has_credit = [credit_spent[e] if e == spend else credit_kept[e] for e in range(IDS)]
            self.engine_credits = [(self.engine_credits[e] - (e == spend) + self.credit_q[e]) & 3
                                   for e in range(IDS)]
            self.credit_q = [int(bool(engine_credit[e] and self.exists[e])) for e in range(IDS)]
            last_out = dispatch and head.last
            order_room = self.order_credits > 1 or order_free_near or (self.order_credits != 0 and not last_out)
            self.order_credits = self.order_credits - last_out + order_free_near
            self.order_room = order_room
            self.any_open = (dispatch and head.first and not head.last) or self.open_streams > 1 or \
                (self.open_streams != 0 and not (dispatch and not head.first and head.last))
            if first_dispatch:
                self.rr_mask = pick_above
            if dispatch:
                if head.first:
                    self.stream_open[head.stream] = int(not head.last)
                    if not head.last:
                        self.engine_open[target] = 1
                        self.streams_full = self.open_streams >= self.limit - 1
                    self.open_streams += int(not head.last)
                elif head.last:
                    self.stream_open[head.stream] = 0
                    self.engine_open[target] = 0
                    self.streams_full = self.open_streams > self.limit
                    self.open_streams -= 1

            # Round state
            for r in range(4):
                if round_free[r]:
                    self.round_live[r] = 0
                    self.round_decided[r] = 0
                    self.engine_holds[r] = [0] * IDS
                elif first_dispatch and hr == r:
                    self.engine_holds[r][target] = 1
                if first_dispatch and hr == r:
                    if round_start:
                        self.round_live[r] = 1
                        self.round_candidates[r] = 1
                        self.round_full[r] = self.limit <= 1
                    else:
                        self.round_full[r] = self.round_candidates[r] >= self.limit - 1
                        self.round_candidates[r] += 1
                if commit_marker and command_round == r:
                    self.round_decided[r] = 1
            if first_dispatch and round_start:
                self.round_current = hr
                self.round_started = 1

            # Operation table and init handshake
            self.command_hold = ((self.command_hold << 1) | int(bool(command_take))) & 7
            ops_before = list(self.op_valid)
            self.op_valid = [int((ops_before[s] and not op_done[s]) or (marker and s == self.op_alloc))
                             for s in range(OPS)]
            if marker:
                self.op_alloc = (self.op_alloc + 1) % OPS
            if init_take:
                self.init_ack_q = 1
            elif not init_request:
                self.init_ack_q = 0
            if init_take:
                self.init_busy_q = 1
            elif init_done:
                self.init_busy_q = 0
            if init_take:
                self.init_pending = 1
            elif init_marker:
                self.init_pending = 0

            # Broadcast and pushes
            if marker:
                self.grp_valid_q = (1 << LANES) - 1
            elif dispatch:
                self.grp_valid_q = 1 << (target >> 2)
            else:
                self.grp_valid_q = 0
            self.order_push = int(bool(dispatch and head.last))
            self.op_push = int(bool(marker))
            self.rounds_undecided = live_before
            self.rounds_current = current_before
            self.rounds_ops = sum(ops_before)
        self.rst_pin_q = rst_n
        return dispatch, head


# Collector and set operation sequencer

class Collect:
    def __init__(self):
        self.rst_pin_q = 0
        self.command_valid_q = 0
        self.commit_ready_q = 0
        self.command = 0
        self.order_push_near = 0
        self.order_lane_near = 0
        self.order_tag_near = EMPTY_GROUP
        self.op_push_near = 0
        self.op_fields_near = None
        self.order_queue = collections.deque()
        self.head_valid = 0
        self.head_lane = 0
        self.head_tag = EMPTY_GROUP
        self.input_valid = [0] * LANES
        self.input_word = [None] * LANES
        self.lane_queue = [collections.deque() for _ in range(LANES)]
        self.lrate_credit_q = [0] * LANES
        self.rate_valid_q = 0
        self.rate_data_q = None
        self.spare_valid = 0
        self.spare_data = None
        self.rate_take_q = 0
        self.order_free_q = 0
        self.rates_count = 0
        self.queue = collections.deque()
        self.armed_q = [0] * OPS
        self.clear_q = [0] * OPS
        self.stale = [0] * OPS
        self.slot_freed_q = [0] * OPS
        self.source_valid_q = 0
        self.state = IDLE
        self.step = 0
        self.filled = 0
        self.cw_valid_q = 0
        self.cw_kind = 0
        self.cw_slot = 0
        self.cr_valid_q = 0
        self.cr_engine = 0
        self.commits_count = 0
        self.head_op = None

    @property
    def commit_ready(self):
        return self.commit_ready_q & self.rst_pin_q

    def tick(self, rst_n, commit_valid, commit_cmd, command_taken, order_push, order_lane, order_tag, lrate_valid,
             lrate_word, rate_ready, op_push, op_fields, status_armed, status_clear, cs_valid):
        reset = not self.rst_pin_q
        filled = self.filled

        # Order queue head
        merge = self.head_valid and (bool(self.lane_queue[self.head_lane]) or self.input_valid[self.head_lane]) \
            and not self.spare_valid
        head_load = not self.head_valid or merge
        head_from_mem = head_load and bool(self.order_queue)
        head_bypass = head_load and not self.order_queue and self.order_push_near
        order_store = self.order_push_near and not head_bypass
        pop_lanes = [merge and self.head_lane == lane for lane in range(LANES)]
        merged = None
        if merge:
            lane = self.head_lane
            word = self.lane_queue[lane][0] if self.lane_queue[lane] else self.input_word[lane]
            merged = (lane * 4 + word[0], word[1], self.head_tag)
        rate_take = self.rate_valid_q and rate_ready

        # Sequencer
        op = self.queue[0] if self.queue else self.head_op
        start = self.state == IDLE and bool(self.queue) and not self.stale[op["slot"]] \
            and self.armed_q[op["slot"]] and self.clear_q[op["slot"]]
        if self.state == COPY:
            step_last = self.step == 47
        elif self.state == READ:
            step_last = self.step == 7
        elif self.state == WRITE:
            step_last = self.step == (31 if op["init"] else 7)
        else:
            step_last = False
        queue_pop = self.state == RETIRE

        # Registers without reset
        if commit_valid and not self.command_valid_q and not self.commit_ready_q:
            self.command = commit_cmd
        if order_store:
            self.order_queue.append((self.order_lane_near, self.order_tag_near))
        if head_from_mem:
            self.head_lane, self.head_tag = self.order_queue.popleft()
        elif head_bypass:
            self.head_lane, self.head_tag = self.order_lane_near, self.order_tag_near
        if not self.rate_valid_q or rate_take:
            self.rate_data_q = self.spare_data if self.spare_valid else merged
        if merge:
            self.spare_data = merged
        if self.state == RETIRE:
            self.cw_kind = KIND_RETIRE
            self.cw_slot = op["slot"]
        elif self.state == COPY:
            self.cw_kind = KIND_COPY_WRITE if self.step & 2 else KIND_COPY_READ
        elif self.state == WRITE:
            self.cw_kind = KIND_WRITE
        if self.state == READ:
            self.cr_engine = op["engine"] & 3
        for lane in range(LANES):
            store = self.input_valid[lane] and not (pop_lanes[lane] and not self.lane_queue[lane])
            if pop_lanes[lane] and self.lane_queue[lane]:
                self.lane_queue[lane].popleft()
            if store:
                self.lane_queue[lane].append(self.input_word[lane])
        self.input_word = list(lrate_word)
        if queue_pop and self.queue:
            self.head_op = self.queue.popleft()
        if self.op_push_near:
            self.queue.append(self.op_fields_near)
        self.order_push_near = order_push
        self.order_lane_near = order_lane
        self.order_tag_near = order_tag
        self.op_push_near = op_push
        self.op_fields_near = op_fields

        if reset:
            self.command_valid_q = 0
            self.commit_ready_q = 0
            self.order_queue.clear()
            self.head_valid = 0
            self.input_valid = [0] * LANES
            for queue in self.lane_queue:
                queue.clear()
            self.lrate_credit_q = [0] * LANES
            self.rate_valid_q = 0
            self.spare_valid = 0
            self.rate_take_q = 0
            self.order_free_q = 0
            self.rates_count = 0
            self.queue.clear()
            self.armed_q = [0] * OPS
            self.clear_q = [0] * OPS
            self.source_valid_q = 0
            self.state = IDLE
            self.step = 0
            self.filled = 0
            self.stale = [0] * OPS
            self.slot_freed_q = [0] * OPS
            self.cw_valid_q = 0
            self.cr_valid_q = 0
            self.commits_count = 0
        else:
            # Commit port
            if self.commit_ready_q:
                self.command_valid_q = 0
            elif commit_valid and not self.command_valid_q:
                self.command_valid_q = 1
            self.commit_ready_q = command_taken
            if head_load:
                self.head_valid = int(bool(head_from_mem or head_bypass))
            self.lrate_credit_q = [int(bool(x)) for x in pop_lanes]
            if self.rate_take_q:
                self.rates_count = (self.rates_count + 1) & MASK32
            if not self.rate_valid_q or rate_take:
                self.rate_valid_q = int(bool(self.spare_valid or merge))
                self.spare_valid = 0
            elif merge:
                self.spare_valid = 1
            self.rate_take_q = int(bool(rate_take))
            self.order_free_q = int(bool(merge))
            self.input_valid = list(lrate_valid)

            # Sequencer
            state = self.state
            step = self.step
            armed = self.armed_q
            self.slot_freed_q = [int(self.stale[s] and not armed[s]) for s in range(OPS)]
            for s in range(OPS):
                if not armed[s]:
                    self.stale[s] = 0
            if self.source_valid_q:
                self.filled += 1
            if state == IDLE:
                self.step = 0
                self.filled = 0
                if start:
                    self.state = WRITE if op["init"] else COPY if op["all_pages"] else READ
            elif state in (COPY, READ, WRITE):
                self.step = step + 1
                if step_last:
                    self.step = 0
                    self.state = {COPY: READ, READ: FILL, WRITE: RETIRE}[state]
            elif state == FILL:
                if filled == 8:
                    self.state = WRITE
            else:
                self.stale[op["slot"]] = 1
                self.state = IDLE
            self.cw_valid_q = int(state in (COPY, WRITE, RETIRE))
            self.cr_valid_q = (1 << (op["engine"] >> 2)) if state == READ else 0
            if state == RETIRE:
                self.commits_count = (self.commits_count + 1) & MASK32
            self.armed_q = list(status_armed)
            self.clear_q = list(status_clear)
            self.source_valid_q = cs_valid
        self.rst_pin_q = rst_n
        return rate_take


# Bin engine

class Engine:
    def __init__(self, number, cycles):
        self.number = number
        self.cycles = cycles
        self.entry = [EMPTY_GROUP, EMPTY_GROUP]
        self.entry_valid = [0, 0]
        self.entry_assigned = [0, 0]
        self.entry_bank = [0, 0]
        self.entry_hold = [[0] * OPS, [0] * OPS]
        self.entry_before = [[0] * OPS, [0] * OPS]
        self.write_pointer = 0
        self.read_pointer = 0
        self.reserved = 0
        self.bank_busy = [0, 0]
        self.bank_owner = [0, 0]
        self.bank_filled = [0, 0]
        self.bank_fetched = [0, 0]
        self.bank_round = [0, 0]
        self.fill_row = 0
        self.drain_row = 0
        self.drain_pending = [0, 0]
        self.assign_turn = 0
        self.fill_turn = 0
        self.drain_turn = 0
        self.unwritten = [0] * 4
        self.request_prefetch = 0
        self.request_source = 0
        self.read_prefetch = 0
        self.read_source = 0
        self.request_bank = 0
        self.request_row = 0
        self.read_bank = 0
        self.read_row = 0
        # Binarizer and pipeline
        self.active = 0
        self.left = 0
        self.candidate_last = 0
        self.bank = 0
        self.label = -1
        self.bin_valid = 0
        self.bin_last = 0
        self.bin_bank = 0
        self.bin_label = -1
        self.e3_valid = 0
        self.e3_last = 0
        self.e3_bank = 0
        self.e3_label = -1
        self.e4_valid = 0
        self.e4_last = 0
        self.e4_label = -1
        self.rate_queue = collections.deque()

    @property
    def rate_valid(self):
        return bool(self.rate_queue)

    @property
    def written(self):
        return [self.unwritten[r] == 0 for r in range(4)]

    def unfinished(self):
        return [self.entry_valid[s] and self.entry[s].first
                and not (self.entry_assigned[s] and self.bank_fetched[self.entry_bank[s]]) for s in range(2)]

    def waiting(self):
        unfinished = self.unfinished()
        return [any(unfinished[s] and self.entry_before[s][op] for s in range(2)) for op in range(OPS)]

    def idle(self):
        return not (self.entry_valid[0] or self.entry_valid[1] or self.bank_busy[0] or self.bank_busy[1]
                    or self.active or self.bin_valid or self.e3_valid or self.e4_valid or self.rate_queue
                    or self.request_prefetch or self.request_source or self.read_prefetch or self.read_source)

    def tick(self, reset, push, push_hold, marker, retire, command_valid, command_kind, rate_pop, cycle):
        head = self.read_pointer
        entry = list(self.entry)
        unfinished = self.unfinished()
        active = self.active
        candidate_last, bank, label = self.candidate_last, self.bank, self.label
        bin_valid, bin_last, bin_bank, bin_label = self.bin_valid, self.bin_last, self.bin_bank, self.bin_label
        e3_valid, e3_last, e3_bank, e3_label = self.e3_valid, self.e3_last, self.e3_bank, self.e3_label
        e4_valid, e4_last, e4_label = self.e4_valid, self.e4_last, self.e4_label
        read_prefetch, read_bank, read_row = self.read_prefetch, self.read_bank, self.read_row
        request_prefetch, request_source = self.request_prefetch, self.request_source
        bank_round = list(self.bank_round)

        # Pick the oldest candidate without a bank
        want_older = self.entry_valid[head] and entry[head].first and not self.entry_assigned[head]
        want_younger = self.entry_valid[1 - head] and entry[1 - head].first and not self.entry_assigned[1 - head]
        assign_slot = head if want_older else 1 - head
        assign_go = (want_older or want_younger) and not self.bank_busy[self.assign_turn]

        # Start the head group
        group_end = active and self.left == 1
        binarizer_ready = not active or group_end
        head_ready = self.entry_valid[head] and (
            not entry[head].first
            or (self.entry_assigned[head] and self.bank_filled[self.entry_bank[head]] and self.reserved != 2))
        load = head_ready and binarizer_ready
        loaded = entry[head]

        # Store port
        bank_held = [any(self.entry_hold[self.bank_owner[b]]) for b in range(2)]
        prefetch_request = self.bank_busy[self.fill_turn] and not self.bank_fetched[self.fill_turn] \
            and not bank_held[self.fill_turn]
        drain_request = self.drain_pending[self.drain_turn]
        drain_grant = not command_valid and drain_request
        prefetch_grant = not command_valid and not drain_request and prefetch_request
        rate_push = e4_valid and e4_last
        if e3_valid and e3_last:
            self.cycles.e3[e3_label] = cycle

        # Registers without reset
        if push is not None:
            self.entry[self.write_pointer] = push
        if assign_go:
            self.bank_owner[self.assign_turn] = assign_slot
            self.bank_round[self.assign_turn] = entry[assign_slot].round
        self.request_bank, self.read_bank = self.fill_turn, self.request_bank
        self.request_row, self.read_row = self.fill_row, self.request_row
        if load:
            self.left = loaded.bins
            self.candidate_last = loaded.last
            self.label = loaded.label
            if loaded.first:
                self.bank = self.entry_bank[head]
        elif active:
            self.left -= 1
        self.bin_last = candidate_last and group_end
        self.bin_bank = bank
        self.bin_label = label
        self.e3_last, self.e3_bank, self.e3_label = bin_last, bin_bank, bin_label
        self.e4_last, self.e4_label = e3_last, e3_label

        if reset:
            self.entry_valid = [0, 0]
            self.entry_assigned = [0, 0]
            self.entry_hold = [[0] * OPS, [0] * OPS]
            self.entry_before = [[0] * OPS, [0] * OPS]
            self.write_pointer = 0
            self.read_pointer = 0
            self.reserved = 0
            self.bank_busy = [0, 0]
            self.bank_fetched = [0, 0]
            self.bank_filled = [0, 0]
            self.fill_row = 0
            self.drain_row = 0
            self.drain_pending = [0, 0]
            self.assign_turn = 0
            self.fill_turn = 0
            self.drain_turn = 0
            self.unwritten = [0] * 4
            self.request_prefetch = 0
            self.request_source = 0
            self.read_prefetch = 0
            self.read_source = 0
            self.active = 0
            self.bin_valid = 0
            self.e3_valid = 0
            self.e4_valid = 0
            self.rate_queue.clear()
            return load

        # Input buffer
        pointer = self.write_pointer
        if push is not None:
            self.entry_valid[pointer] = 1
            self.write_pointer = 1 - pointer
        if load:
            self.entry_valid[head] = 0
            self.read_pointer = 1 - head
        if assign_go:
            self.entry_assigned[assign_slot] = 1
            self.entry_bank[assign_slot] = self.assign_turn
        for slot in range(2):
            if push is not None and pointer == slot:
                self.entry_assigned[slot] = 0
                self.entry_hold[slot] = [int(bool(push_hold[op] and not retire[op])) for op in range(OPS)]
                self.entry_before[slot] = [0] * OPS
            else:
                self.entry_hold[slot] = [int(bool(self.entry_hold[slot][op] and not retire[op])) for op in range(OPS)]
                before = list(self.entry_before[slot])
                for op in range(OPS):
                    if marker is not None and marker.slot == op:
                        changed = entry[slot].src_set == marker.set and (
                            marker.all_pages or entry[slot].page == marker.page)
                        before[op] = int(bool(unfinished[slot] and changed))
                    elif retire[op]:
                        before[op] = 0
                self.entry_before[slot] = before
        self.reserved += int(bool(load and loaded.first)) - int(bool(rate_pop))

        # Banks
        drain_turn = self.drain_turn
        drain_row = self.drain_row
        if assign_go:
            self.bank_busy[self.assign_turn] = 1
            self.bank_fetched[self.assign_turn] = 0
            self.bank_filled[self.assign_turn] = 0
            self.assign_turn = 1 - self.assign_turn
        if read_prefetch and read_row == 7:
            self.bank_filled[read_bank] = 1
        if prefetch_grant:
            if self.fill_row == 7:
                self.bank_fetched[self.fill_turn] = 1
                self.fill_turn = 1 - self.fill_turn
            self.fill_row = (self.fill_row + 1) & 7
        if e3_valid and e3_last:
            self.drain_pending[e3_bank] = 1
        if drain_grant:
            self.drain_row = (drain_row + 1) & 7
        if drain_grant and drain_row == 7:
            self.drain_pending[drain_turn] = 0
            self.bank_busy[drain_turn] = 0
            self.drain_turn = 1 - drain_turn
        for r in range(4):
            pushed = push is not None and push.first and push.round == r
            drained = drain_grant and drain_row == 7 and bank_round[drain_turn] == r
            self.unwritten[r] = (self.unwritten[r] + int(bool(pushed)) - int(bool(drained))) & 7

        # Request and read registers
        self.read_prefetch = request_prefetch
        self.read_source = request_source
        self.request_prefetch = int(bool(prefetch_grant))
        self.request_source = int(bool(command_valid and command_kind == SOURCE_READ))

        # Binarizer and pipeline
        if load:
            self.active = 1
        elif group_end:
            self.active = 0
        self.bin_valid = active
        self.e3_valid = bin_valid
        self.e4_valid = e3_valid
        if rate_push:
            self.rate_queue.append(e4_label)
        if rate_pop and self.rate_queue:
            self.rate_queue.popleft()
        return load


# Lane partition

class Lane:
    def __init__(self, number, engines_per_lane, cycles):
        self.number = number
        self.engines = [Engine(4 * number + e, cycles) for e in range(engines_per_lane)]
        self.reset_n = 0
        self.grp_valid_q = 0
        self.grp_op_q = 0
        self.grp_engine_q = 0
        self.grp_group_q = EMPTY_GROUP
        self.grp_marker_q = None
        self.lrate_credit_q = 0
        self.cw_valid_q = 0
        self.cw_kind_q = 0
        self.cw_slot_q = 0
        self.cr_valid_q = 0
        self.cr_engine_q = 0
        self.op_valid = [0] * OPS
        self.op = [Marker(0, 0, 0, 0, 0, 0, 0)] * OPS
        self.credit = [0] * 4
        self.cs_valid = 0
        self.order = collections.deque()
        self.rate_credits = 4
        self.lrate_valid = 0
        self.lrate_engine = 0
        self.lrate_label = -1
        self.status_armed = [0] * OPS
        self.status_clear = [0] * OPS

    def tick(self, rst_n, grp_valid, grp_op, grp_engine, grp_group, grp_marker, lrate_credit, cw_valid, cw_kind,
             cw_slot, cr_valid, cr_engine, cycle):
        reset = not self.reset_n
        group = self.grp_valid_q and not self.grp_op_q
        marker = self.grp_marker_q if (self.grp_valid_q and self.grp_op_q) else None
        retire = [self.cw_valid_q and self.cw_kind_q == KIND_RETIRE and self.cw_slot_q == s for s in range(OPS)]
        pinned = self.grp_group_q
        pinned_engine = self.grp_engine_q
        hold = [self.op_valid[s] and self.op[s].set == pinned.src_set
                and (self.op[s].all_pages or self.op[s].page == pinned.page) for s in range(OPS)]
        command_store = self.cw_valid_q and self.cw_kind_q != KIND_RETIRE
        engines = self.engines
        head_engine = self.order[0] if self.order else 0
        send = bool(self.order) and head_engine < len(engines) and engines[head_engine].rate_valid \
            and (self.rate_credits != 0 or self.lrate_credit_q)
        waiting = [False] * OPS
        for engine in engines:
            if engine.entry_valid[0] or engine.entry_valid[1]:
                for op, value in enumerate(engine.waiting()):
                    waiting[op] = waiting[op] or value
        written = [engine.written for engine in engines] + [[True] * 4] * (4 - len(engines))
        winner_written = [self.op[s].init or self.op[s].winner >> 2 != self.number
                          or written[self.op[s].winner & 3][self.op[s].round] for s in range(OPS)]
        source_any = any(engine.read_source for engine in engines)
        label = engines[head_engine].rate_queue[0] if send else -1

        # Engines
        loads = [0] * 4
        for e, engine in enumerate(engines):
            push = pinned if (group and pinned_engine == e) else None
            command_valid = command_store or (self.cr_valid_q and self.cr_engine_q == e)
            command_kind = self.cw_kind_q if command_store else SOURCE_READ
            if reset or push is not None or marker is not None or any(retire) or command_valid \
                    or not engine.idle():
                loads[e] = int(bool(engine.tick(reset, push, hold, marker, retire, command_valid, command_kind,
                                                send and head_engine == e, cycle)))

        # Pin registers without reset
        self.grp_op_q = grp_op
        self.grp_engine_q = grp_engine
        self.grp_group_q = grp_group
        self.grp_marker_q = grp_marker
        self.cw_kind_q = cw_kind
        self.cw_slot_q = cw_slot
        self.cr_engine_q = cr_engine
        if marker is not None:
            self.op = list(self.op)
            self.op[marker.slot] = marker
        if send:
            self.lrate_engine = head_engine
            self.lrate_label = label

        if reset:
            self.grp_valid_q = 0
            self.lrate_credit_q = 0
            self.cw_valid_q = 0
            self.cr_valid_q = 0
            self.op_valid = [0] * OPS
            self.credit = [0] * 4
            self.cs_valid = 0
            self.order.clear()
            self.rate_credits = 4
            self.lrate_valid = 0
            self.status_armed = [0] * OPS
            self.status_clear = [0] * OPS
        else:
            op_valid = self.op_valid
            self.status_armed = list(op_valid)
            self.status_clear = [int(bool(op_valid[s] and not waiting[s] and winner_written[s])) for s in range(OPS)]
            self.op_valid = [1 if (marker is not None and marker.slot == s) else 0 if retire[s] else op_valid[s]
                             for s in range(OPS)]
            self.credit = loads
            self.cs_valid = int(source_any)
            if group and pinned.last:
                self.order.append(pinned_engine)
            if send:
                self.order.popleft()
            self.rate_credits += int(bool(self.lrate_credit_q)) - int(bool(send))
            self.lrate_valid = int(bool(send))
            self.grp_valid_q = grp_valid
            self.lrate_credit_q = lrate_credit
            self.cw_valid_q = cw_valid
            self.cr_valid_q = cr_valid
        self.reset_n = rst_n


# AXI4-Lite registers

class AxiRegs:
    def __init__(self):
        self.write_ready = 0
        self.bvalid = 0
        self.ctrl_enable = 0
        self.init_word = m.INIT_WORD_RESET
        self.init_request = 0
        self.init_set = 0
        self.read_ready = 0
        self.rvalid = 0
        self.rdata = 0

    def tick(self, aresetn, port, core):
        write_fire = self.write_ready and port["awvalid"] and port["wvalid"]
        write_word = (port["awaddr"] >> 2) | (1 << 10 if port["awaddr"] & 3 else 0)
        write_any = port["wstrb"] != 0
        blocked = self.init_request or core["init_ack"] or core["init_busy"] or not core["core_rst_n"]
        init_write = write_fire and write_word == ADDR_INIT_CMD and write_any and not blocked
        read_fire = self.read_ready and port["arvalid"]
        read_word = (port["araddr"] >> 2) | (1 << 10 if port["araddr"] & 3 else 0)
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_CTRL: self.ctrl_enable,
            ADDR_INIT_WORD: self.init_word,
            ADDR_INIT_CMD: (int(bool(self.init_request or core["init_ack"] or core["init_busy"])) << 31)
            | (int(not core["core_rst_n"]) << 30) | self.init_set,
            ADDR_ROUNDS: (core["rounds_ops"] << 8) | (core["rounds_current"] << 4) | core["rounds_undecided"],
            ADDR_RATES: core["rates_count"],
            ADDR_COMMITS: core["commits_count"],
        }
        if not aresetn:
            self.write_ready = 0
            self.bvalid = 0
            self.ctrl_enable = 0
            self.init_word = m.INIT_WORD_RESET
            self.init_request = 0
            self.init_set = 0
            self.read_ready = 0
            self.rvalid = 0
        else:
            self.write_ready = int(bool(not self.write_ready and port["awvalid"] and port["wvalid"]
                                        and not self.bvalid))
            if write_fire:
                self.bvalid = 1
            elif port["bready"]:
                self.bvalid = 0
            if write_fire and write_word == ADDR_CTRL and port["wstrb"] & 1:
                self.ctrl_enable = port["wdata"] & 1
            if write_fire and write_word == ADDR_INIT_WORD:
                for byte in range(4):
                    if (port["wstrb"] >> byte) & 1:
                        mask = 0xFF << (8 * byte)
                        self.init_word = (self.init_word & ~mask) | (port["wdata"] & mask)
            if init_write:
                self.init_request = 1
                self.init_set = port["wdata"] & 3
            elif core["init_ack"] or not core["core_rst_n"]:
                self.init_request = 0
            self.read_ready = int(bool(not self.read_ready and port["arvalid"] and not self.rvalid))
            if read_fire:
                self.rvalid = 1
            elif port["rready"]:
                self.rvalid = 0
        if read_fire:
            self.rdata = values.get(read_word, 0)


# Block and testbench

class Cycles:
    """Transfers at the ports, by kind in order, and the cycle of each candidate's last bin in E3."""

    KINDS = ("coef", "rate", "commit", "aw", "b", "ar", "r")
    EDGES = ("rst_n_low", "rst_n_high", "aresetn_low", "aresetn_high")

    def __init__(self):
        self.transfers = {kind: [] for kind in self.KINDS}
        self.edges = {name: [] for name in self.EDGES}
        self.e3 = {}
        self.rate_valid = {}
        self.rate_transfer = {}
        self.rate_label = {}
        self.script_done = None


class Run:
    """The testbench's script run against the block, one clk edge at a time.

    The units keep the registers that decide the cycle of a port transfer. Levels enter only as bin counts, and
    rate values, contexts and status bits are left to rdo_model.
    """

    IDLE_TAIL = 266

    def __init__(self, lines, engines_per_lane=4, probe=None):
        self.lines = lines
        self.probe = probe
        self.cycles = Cycles()
        self.dispatch = Dispatch(engines_per_lane)
        self.collect = Collect()
        self.lanes = [Lane(l, engines_per_lane, self.cycles) for l in range(LANES)]
        self.axi = AxiRegs()
        self.rst_q = 0
        self.row_valid = [0] * LANES
        self.row_op = 0
        self.row_engine = 0
        self.row_group = EMPTY_GROUP
        self.row_marker = None
        self.cw_valid = 0
        self.cw_kind = 0
        self.cw_slot = 0
        self.cr_valid = 0
        self.cr_engine = 0

        # Testbench state
        self.edge = 0
        self.rst_n = 1
        self.aresetn = 1
        self.coef_valid = 0
        self.coef = None
        self.commit_valid = 0
        self.commit_cmd = 0
        self.rate_ready = 0
        self.port = {"awvalid": 0, "awaddr": 0, "wvalid": 0, "wdata": 0, "wstrb": 0, "bready": 0, "arvalid": 0,
                     "araddr": 0, "rready": 0}
        self.quiet = True
        self.rst_cycles = 0
        self.arst_cycles = 0
        self.rst_low_run = 0
        self.rst_high_run = 100
        self.arst_low_run = 0
        self.arst_high_run = 100
        self.random_cycles = 0
        self.groups = collections.deque()
        self.group_head = 0
        self.group_count = 0
        self.coef_loaded = False
        self.coef_wait = 0
        self.commits = collections.deque()
        self.commits_done = 0
        self.commit_loaded = False
        self.commit_wait = 0
        self.got_engine = {}
        self.rate_next = 0
        self.rate_pending = False
        self.rate_first_edge = 0
        self.epoch_bounds = []
        self.epoch_end = 0
        self.ready_mode = 1
        self.ready_a = 0
        self.ready_b = 0
        self.axi_ops = collections.deque()
        self.axi_done = 0
        self.axi_total = 0
        self.axi_state = 0
        self.axi_polls = 0
        self.axi_wait = 0
        self.axi_write_open = False
        self.axi_read_open = False
        self.axi_write_edge = 0
        self.axi_read_edge = 0
        self.axi_write_done = False
        self.axi_read_done = False
        self.bready_pct = 100
        self.rready_pct = 100
        self.axi_seed = 1
        self.last_rdata = 0
        self.aedge = 0
        self.pins = []

    # Block

    def block_edge(self):
        n = self.edge
        d = self.dispatch
        c = self.collect
        lanes = self.lanes
        engine_credit = [lane.credit[e] for lane in lanes for e in range(4)]
        lrate_valid = [lane.lrate_valid for lane in lanes]
        lrate_word = [(lane.lrate_engine, lane.lrate_label) for lane in lanes]
        armed = [all(lane.status_armed[s] for lane in lanes) for s in range(OPS)]
        clear = [all(lane.status_clear[s] for lane in lanes) for s in range(OPS)]
        cs_any = int(any(lane.cs_valid for lane in lanes))
        core = {"init_ack": d.init_ack_q, "init_busy": d.init_busy_q, "core_rst_n": self.rst_q,
                "rounds_ops": d.rounds_ops, "rounds_current": d.rounds_current,
                "rounds_undecided": d.rounds_undecided, "rates_count": c.rates_count,
                "commits_count": c.commits_count}
        dispatch_out = (d.grp_valid_q, d.grp_op, d.grp_engine, d.grp_group, d.grp_marker, d.order_push, d.order_lane,
                        d.order_tag, d.command_taken, d.op_push, d.op_fields)
        collect_out = (c.command_valid_q, c.command, c.order_free_q, list(c.slot_freed_q), c.cw_valid_q, c.cw_kind,
                       c.cw_slot, c.cr_valid_q, c.cr_engine, list(c.lrate_credit_q))
        axi_out = (self.axi.ctrl_enable, self.axi.init_request, self.axi.init_set)

        # Lanes
        for lane in lanes:
            l = lane.number
            lane.tick(self.rst_q, self.row_valid[l], self.row_op, self.row_engine, self.row_group, self.row_marker,
                      collect_out[9][l], self.cw_valid, self.cw_kind, self.cw_slot, (self.cr_valid >> l) & 1,
                      self.cr_engine, n)

        # Broadcast and store command stages
        grp_valid_q, grp_op, grp_engine, grp_group, grp_marker = dispatch_out[:5]
        self.row_valid = [(grp_valid_q >> l) & 1 if self.rst_q else 0 for l in range(LANES)]
        if grp_valid_q:
            self.row_op, self.row_engine, self.row_group, self.row_marker = grp_op, grp_engine, grp_group, grp_marker
        cw_valid_q, cw_kind, cw_slot, cr_valid_q, cr_engine = collect_out[4:9]
        if cw_valid_q:
            self.cw_kind, self.cw_slot = cw_kind, cw_slot
        if cr_valid_q:
            self.cr_engine = cr_engine
        self.cw_valid = cw_valid_q if self.rst_q else 0
        self.cr_valid = cr_valid_q if self.rst_q else 0
        rst_q = self.rst_q
        self.rst_q = self.rst_n

        # Dispatcher and collector
        d.tick(self.rst_n, self.coef_valid, self.coef, axi_out[0], engine_credit, collect_out[0], collect_out[1],
               collect_out[2], collect_out[3], axi_out[1], axi_out[2])
        c.tick(self.rst_n, self.commit_valid, self.commit_cmd, dispatch_out[8], dispatch_out[5], dispatch_out[6],
               dispatch_out[7], lrate_valid, lrate_word, self.rate_ready, dispatch_out[9], dispatch_out[10], armed,
               clear, cs_any)
        if n % 2 == 1:
            core["core_rst_n"] = rst_q
            self.axi.tick(self.aresetn, self.port, core)


    # Testbench sampling at the clk edge

    def record(self, kind):
        self.cycles.transfers[kind].append(self.edge)

    def events(self, name):
        return self.cycles.transfers[name] if name in self.cycles.transfers else self.cycles.edges[name]

    def check_pins(self):
        # Every pinned pair of events came, the given number of cycles apart
        for number, name, ref, index, ref_index, cycles in self.pins:
            at = self.events(name)
            ref_at = self.events(ref)
            if index >= len(at) or ref_index >= len(ref_at):
                raise RuntimeError(f"case line {number}: no {name} or no {ref} after the line in the model")
            if at[index] - ref_at[ref_index] != cycles:
                raise RuntimeError(f"case line {number}: {name} {index} at cycle {at[index]} is "
                                   f"{at[index] - ref_at[ref_index]} cycles after {ref} {ref_index} at cycle "
                                   f"{ref_at[ref_index]} in the model, the case gives {cycles}")

    def sample_clk(self):
        d = self.dispatch
        c = self.collect
        if not self.rst_n:
            if self.rst_low_run == 0:
                self.cycles.edges["rst_n_low"].append(self.edge)
            self.rst_low_run += 1
            self.rst_high_run = 0
        else:
            if self.rst_low_run > 0:
                self.rst_high_run = 0
                self.cycles.edges["rst_n_high"].append(self.edge)
            self.rst_low_run = 0
            self.rst_high_run += 1
        if self.quiet:
            self.rate_pending = False
            return
        if self.coef_valid and d.coef_ready:
            self.record("coef")
            self.group_head += 1
            self.groups.popleft()
            self.coef_loaded = False
        commit_ready = c.commit_ready
        if self.commit_valid and commit_ready:
            self.record("commit")
            self.commits_done += 1
            self.commits.popleft()
            self.commit_loaded = False
        rate_valid = c.rate_valid_q
        if self.rst_low_run > 0 or self.rst_high_run == 1:
            self.rate_pending = False
        if rate_valid and not self.rate_pending:
            self.rate_first_edge = self.edge
        self.rate_pending = rate_valid and not self.rate_ready
        if rate_valid and self.rate_ready:
            self.record("rate")
            index = self.rate_next
            if index < self.epoch_end:
                engine, label, _ = c.rate_data_q
                self.got_engine[index] = engine
                self.cycles.rate_valid[index] = self.rate_first_edge
                self.cycles.rate_transfer[index] = self.edge
                self.cycles.rate_label[index] = label
                self.rate_next += 1
        if self.rst_low_run == 1:
            while self.groups:
                self.groups.popleft()
                self.group_head += 1
            while self.commits:
                self.commits.popleft()
                self.commits_done += 1
            self.coef_loaded = False
            self.commit_loaded = False
            self.rate_pending = False

    # Testbench AXI sampling and driving

    def sample_aclk(self):
        self.aedge += 1
        if not self.aresetn:
            if self.arst_low_run == 0:
                self.cycles.edges["aresetn_low"].append(self.edge)
            self.arst_low_run += 1
            self.arst_high_run = 0
        else:
            if self.arst_low_run > 0:
                self.cycles.edges["aresetn_high"].append(self.edge)
            self.arst_low_run = 0
            self.arst_high_run += 1
        if self.arst_low_run == 1:
            self.axi_write_open = False
            self.axi_read_open = False
            self.axi_state = 0
            while self.axi_ops:
                self.axi_done += 1
                self.axi_ops.popleft()
        elif self.aresetn and not self.quiet:
            axi = self.axi
            port = self.port
            if port["awvalid"] and port["wvalid"] and axi.write_ready:
                self.record("aw")
                self.axi_write_open = True
                self.axi_write_edge = self.aedge
                self.cycles.axi_clk_edge[self.axi_done] = 2 * self.aedge - 1
            if port["arvalid"] and axi.read_ready:
                self.record("ar")
                self.axi_read_open = True
                self.axi_read_edge = self.aedge
            if self.axi_write_open and axi.bvalid and port["bready"] and self.axi_write_edge != self.aedge:
                self.record("b")
                self.axi_write_open = False
                self.axi_write_done = True
            if self.axi_read_open and axi.rvalid and port["rready"] and self.axi_read_edge != self.aedge:
                self.record("r")
                self.axi_read_open = False
                self.axi_read_done = True
                self.last_rdata = axi.rdata

    def drive_aclk(self):
        port = self.port
        port["bready"] = int(mix((self.aedge ^ self.axi_seed) & MASK32) % 100 < self.bready_pct)
        port["rready"] = int(mix((self.aedge ^ (self.axi_seed + 7)) & MASK32) % 100 < self.rready_pct)
        aresetn = self.aresetn
        if self.arst_cycles > 0:
            self.aresetn = 0
            self.arst_cycles -= 1
        else:
            self.aresetn = 1
        if self.random_cycles > 0 or not aresetn or self.arst_cycles > 0 or self.arst_low_run > 0 or self.quiet:
            port["awvalid"] = port["wvalid"] = port["arvalid"] = 0
        else:
            self.axi_step()

    def axi_step(self):
        port = self.port
        if self.axi_state == 0 and self.axi_ops:
            self.axi_state = 1
            self.axi_write_done = False
            self.axi_read_done = False
            self.axi_polls = 0
            self.axi_wait = 0
        if self.axi_state == 0:
            port["awvalid"] = port["wvalid"] = port["arvalid"] = 0
            return
        op = self.axi_ops[0]
        want_write = op["op"] in ("w", "b", "s")
        want_read = op["op"] in ("r", "b", "p", "d")
        if (not want_write or self.axi_write_done) and (not want_read or self.axi_read_done):
            if op["op"] == "p" and (self.last_rdata & op["rmask"]) != (op["rdata"] & op["rmask"]):
                self.axi_polls += 1
                if self.axi_polls > 2000:
                    raise RuntimeError(f"AXI poll of {op['raddr']:03x} never matches in the model")
                self.axi_read_done = False
                self.axi_wait = 0
            if self.axi_read_done or op["op"] != "p":
                self.axi_state = 0
                self.axi_done += 1
                self.axi_ops.popleft()
                port["awvalid"] = port["wvalid"] = port["arvalid"] = 0
                return
        if want_write and not self.axi_write_done and not self.axi_write_open:
            port["awaddr"] = op["waddr"] & 0xFFF
            port["wdata"] = op["wdata"]
            port["wstrb"] = op["wstrb"] & 0xF
            port["awvalid"] = 1
            if op["op"] == "s" and self.axi_wait < 3:
                port["wvalid"] = 0
                self.axi_wait += 1
            else:
                port["wvalid"] = 1
        else:
            port["awvalid"] = port["wvalid"] = 0
        if want_read and not self.axi_read_done and not self.axi_read_open:
            port["araddr"] = op["raddr"] & 0xFFF
            port["arvalid"] = 1
        else:
            port["arvalid"] = 0

    # Testbench drivers at the falling clk edge

    def drive_clk(self):
        if not self.coef_loaded and self.groups:
            self.coef_loaded = True
            self.coef_wait = self.groups[0][0]
        if self.coef_loaded and self.coef_wait == 0:
            self.coef_valid = 1
            self.coef = self.groups[0][1]
        else:
            self.coef_valid = 0
            if self.coef_loaded:
                self.coef_wait -= 1
        if not self.commit_loaded and self.commits:
            self.commit_loaded = True
            self.commit_wait = self.commits[0][0]
        if self.commit_loaded and self.commit_wait == 0 and (
                self.commits[0][2] < 0 or self.rate_next > self.commits[0][2]):
            gap, word, winner = self.commits[0]
            self.commit_valid = 1
            if winner >= 0:
                self.commit_cmd = (word & 0xE0FF) | ((self.got_engine[winner] & 31) << 8)
            else:
                self.commit_cmd = word
        else:
            self.commit_valid = 0
            if self.commit_loaded and self.commit_wait > 0:
                self.commit_wait -= 1
        n = self.edge
        if self.quiet:
            self.rate_ready = 0
        elif self.ready_mode == 0:
            self.rate_ready = 0
        elif self.ready_mode == 2:
            self.rate_ready = int(mix((n ^ self.ready_b) & MASK32) % 100 < self.ready_a)
        elif self.ready_mode == 3:
            self.rate_ready = int(n % (self.ready_a + self.ready_b) < self.ready_a)
        else:
            self.rate_ready = 1
        # Drive the ports idle in a random phase. Its transfers fall while the bench is quiet, and both resets
        # follow it, so they change no later cycle.
        if self.random_cycles > 0:
            self.random_cycles -= 1
            self.coef_valid = 0
            self.commit_valid = 0
            self.rate_ready = 0
        if self.rst_cycles > 0:
            self.rst_n = 0
            self.rst_cycles -= 1
        else:
            self.rst_n = 1

    # Script

    def reset_met(self):
        return (self.rst_cycles == 0 and self.arst_cycles == 0 and self.rst_n and self.aresetn
                and self.rst_high_run > 1 and self.arst_high_run > 1)

    def wait_met(self, kind, value, since):
        if kind == "rates":
            return self.rate_next >= value
        if kind == "groups":
            return self.group_head >= value
        if kind == "commits":
            return self.commits_done >= value
        if kind == "axi":
            return self.axi_done >= value
        if kind == "cycles":
            return self.edge >= since + value
        if kind == "reset":
            return self.reset_met()
        if kind == "idle":
            return (not self.groups and not self.commits and self.rate_next >= value
                    and not self.collect.rate_valid_q and not self.axi_ops)
        return True

    def script(self):
        number = 0
        for line in self.lines:
            words = line.split()
            if not words:
                continue
            number += 1
            kind = words[0]
            if kind == "B":
                name, ref = words[1], words[2]
                for event in (name, ref):
                    if event not in Cycles.KINDS and event not in Cycles.EDGES:
                        raise RuntimeError(f"case line {number}: unknown event {event}")
                self.pins.append((number, name, ref, len(self.events(name)), len(self.events(ref)), int(words[3])))
            elif kind == "G":
                levels = m.unpack_levels(int(words[3], 16))
                group = Group(self.group_count, int(words[2], 16), len(m.binarize(levels)))
                self.group_count += 1
                self.groups.append((int(words[1]), group))
            elif kind == "C":
                winner = int(words[3]) if len(words) > 3 else -1
                self.commits.append((int(words[1]), int(words[2], 16) & 0xFFFF, winner))
            elif kind == "W":
                since = self.edge
                value = int(words[2]) if len(words) > 2 else 0
                while not self.wait_met(words[1], value, since):
                    yield
                if words[1] == "reset":
                    self.quiet = False
            elif kind == "R":
                self.ready_mode, self.ready_a, self.ready_b = (int(x) for x in words[1:4])
            elif kind == "Y":
                self.bready_pct, self.rready_pct, self.axi_seed = (int(x) for x in words[1:4])
            elif kind in ("A", "a"):
                self.axi_ops.append({"op": words[1], "waddr": int(words[2], 16), "wdata": int(words[3], 16),
                                     "wstrb": int(words[4], 16), "raddr": int(words[6], 16),
                                     "rdata": int(words[7], 16), "rmask": int(words[8], 16)})
                self.axi_total += 1
                if kind == "A":
                    while self.axi_done < self.axi_total:
                        yield
            elif kind == "X":
                if words[1] in ("c", "b"):
                    self.rst_cycles = int(words[2])
                if words[1] in ("a", "b"):
                    self.arst_cycles = int(words[3]) if words[1] == "b" else int(words[2])
            elif kind == "Z":
                self.random_cycles = int(words[1])
                self.quiet = True
                while self.random_cycles > 0:
                    yield
                self.rst_cycles = 8
                self.arst_cycles = 2
                while not self.reset_met():
                    yield
                self.quiet = False
            elif kind == "N":
                self.rate_next = self.epoch_end
                self.epoch += 1
                while self.epoch_end < len(self.rate_epochs) and self.rate_epochs[self.epoch_end] == self.epoch:
                    self.epoch_end += 1

    def run(self):
        self.rate_epochs = []
        epoch = 0
        for line in self.lines:
            if line.startswith("N"):
                epoch += 1
            elif line.startswith("E "):
                self.rate_epochs.append(epoch)
        self.epoch = 0
        while self.epoch_end < len(self.rate_epochs) and self.rate_epochs[self.epoch_end] == 0:
            self.epoch_end += 1
        self.cycles.axi_clk_edge = {}
        self.watchdog = 200000
        for line in self.lines:
            if line.startswith("D "):
                self.watchdog = int(line.split()[1])
        script = self.script()
        done = None
        while True:
            self.edge += 1
            self.sample_clk()
            if self.edge % 2 == 1:
                self.sample_aclk()
            else:
                self.drive_aclk()
            if self.probe is not None:
                self.probe(self)
            self.block_edge()
            if done is None:
                try:
                    next(script)
                except StopIteration:
                    done = self.edge
                    self.cycles.script_done = done
            if done is not None and self.edge >= done + self.IDLE_TAIL:
                break
            if self.edge > self.watchdog:
                raise RuntimeError(f"the model's run passed its watchdog at cycle {self.edge}, "
                                   f"groups {self.group_head} of {self.group_count}, rates {self.rate_next}, "
                                   f"commits {self.commits_done}, AXI {self.axi_done}")
            self.drive_clk()
        self.check_pins()
        return self.cycles
