# Tool runs with a log and a time limit
import os
import subprocess
import threading


class Result:
    def __init__(self, returncode, stdout, timed_out):
        self.returncode = returncode
        self.stdout = stdout
        self.timed_out = timed_out


def run(command, log_path, timeout, echo=None, environment=None):
    # Stream the tool's output into its log and echo the lines that start
    # with one of the prefixes in echo
    print(f"running {' '.join(command[:4])} ... (log {log_path})", flush=True)
    env = dict(os.environ, **(environment or {}))
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=env, errors="replace")
        state = {"timed_out": False}

        def expire():
            state["timed_out"] = True
            process.kill()

        timer = threading.Timer(timeout, expire)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line)
            if echo and line.startswith(echo):
                print(line, end="", flush=True)
        process.wait()
        timer.cancel()
    return Result(process.returncode, "".join(lines), state["timed_out"])
